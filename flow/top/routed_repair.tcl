source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl

read_db $::env(TOP_RESULTS)/detailed_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../stage_timing.tcl

set reports $::env(TOP_RESULTS)/reports
set block [ord::get_db_block]

# timing on the extracted wires
extract_parasitics -ext_model_file $::env(TOP_RCX_RULES)
write_spef $::env(TOP_RESULTS)/detailed_route.spef
read_spef $::env(TOP_RESULTS)/detailed_route.spef
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# The router follows the global routes' layers without timing, and a few paths that met on the global routes
# miss on the extracted wires, such as the carry chain of the match counter, whose middle bits drive long
# wires from the smallest cells. They are repaired on those wires. Each cell's master and place are noted
# first, so that the wires of every net on a new, resized or moved cell can be taken up and routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "nets routed again: [dict size $touched], of which had wires: $rerouted"
global_route -end_incremental
global_connect

detailed_route -no_timing -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
  -output_drc $reports/routed_repair_drc.rpt
set channel [open $reports/routed_repair_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "router violations: $violations"
set antenna_nets [check_antennas -report_file $reports/routed_repair_antennas.rpt]
puts "antenna violations: $antenna_nets"

write_db $::env(TOP_RESULTS)/routed_repair.odb

# timing as the final stage will see it
extract_parasitics -ext_model_file $::env(TOP_RCX_RULES)
write_spef $::env(TOP_RESULTS)/routed_repair.spef
read_spef $::env(TOP_RESULTS)/routed_repair.spef
report_stage_timing $reports routed_repair
