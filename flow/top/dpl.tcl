source [file dirname [info script]]/load.tcl

load_stage gpl

set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

detailed_placement
check_placement -verbose

# setup before the clock tree, with repair of what placement left
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net
}

set reports $::env(TOP_RESULTS)/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/dpl_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 3 > $reports/dpl_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/dpl_electrical.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

# cell density over the rows that are left between macros and keep-outs
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set density [format "cells %.0f um2 on %.0f um2 of rows, %.1f%%" $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
puts $density

report_design_area > $reports/dpl_area.rpt
set summary [open $reports/dpl_area.rpt a]
puts $summary $density
close $summary
report_worst_slack -max -digits 3 >> $reports/dpl_area.rpt
report_tns -digits 3 >> $reports/dpl_area.rpt

save_stage dpl
write_verilog $::env(TOP_RESULTS)/dpl.v
