set previous_stage routed_repair
source [file dirname [info script]]/routed_stage.tcl

# Each partition pin listed by the antenna check of partition_antennas.tcl gets a buffer of its own just
# outside the partition's edge, opposite the pin, so that the wire on the pin's layer is a short stub and
# the long wire ends on a cell's gate, whose antenna rule both checkers read alike.
set channel [open $::env(ANTENNA_PINS)]
set listed [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
set clearance [expr {round(6.0 * [$block getDbUnitsPerMicron])}]
set row_height [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
set touched {}
set count 0
global_route -start_incremental
foreach entry $listed {
  lassign $entry pin_name net_name
  set iterm [$block findITerm $pin_name]
  set partition [$iterm getInst]
  set box [$partition getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {([$pin yMin] + [$pin yMax]) / 2 > ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {[$box yMax] + $clearance}]
  } else {
    set y [expr {[$box yMin] - $clearance - $row_height}]
  }
  lappend touched [$iterm getNet]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [string map {[ \\[ ] \\]} $pin_name]] \
    -location [list [microns $x] [microns $y]] -buffer_name antenna_buffer -net_name antenna_net
  incr count
}
puts "partition pins buffered: $count"
detailed_placement
check_placement -verbose
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect

detailed_route -no_timing -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
  -output_drc $reports/antenna_eco_drc.rpt
set channel [open $reports/antenna_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "router violations: $violations"
set antenna_nets [check_antennas -report_file $reports/antenna_eco_antennas.rpt]
puts "antenna violations: $antenna_nets"

save_stage antenna_eco

# timing as the sign-off will see it
source [file dirname [info script]]/../corner_parasitics.tcl
read_corner_parasitics $::env(TOP_RESULTS) antenna_eco [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(TOP_MACRO_LEFS)] \
  $::env(TOP_RCX_RULES) {slow typ fast}
report_stage_timing $reports antenna_eco
