source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl

read_db $::env(TOP_RESULTS)/global_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/settings.tcl

set reports $::env(TOP_RESULTS)/reports

# Signals on Metal2 to TopMetal1; TopMetal2 carries only the supply. Routed by slack, the router gave TopMetal1
# to the critical nets among the 300 wires that cross the partitions there, and held near 280 violations on
# that layer after a dozen passes. On the global routes' layers the same routes closed without a violation.
detailed_route -no_timing -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -output_drc $reports/detailed_route_drc.rpt
set channel [open $reports/detailed_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "router violations: $violations"
set antenna_nets [check_antennas -report_file $reports/detailed_route_antennas.rpt]
puts "antenna violations: $antenna_nets"
report_wire_length -summary

write_db $::env(TOP_RESULTS)/detailed_route.odb
