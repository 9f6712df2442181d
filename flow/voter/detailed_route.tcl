source flow/voter/corners.tcl
read_db $::env(FLOW_DIR)/global_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/voter/settings.tcl

# signals on Metal2 to Metal5, antennas cured by the router on the way
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5

# Hold again on extracted wires, priced exactly, with more margin than before routing: sign-off read the
# scan shift paths at the fast corner about 85 ps under the flow's estimate. Each round routes its changes
# and extracts again.
source tools/routed_repair.tcl
repair_hold_in_rounds 0.12 [list -ext_model_file $::env(RCX_RULES) -exact] \
  {-bottom_routing_layer Metal2 -top_routing_layer Metal5}

# what the router and the antenna rules find on the final wires
detailed_route -check_only -output_drc $::env(FLOW_DIR)/reports/detailed_route_drc.rpt
set channel [open $::env(FLOW_DIR)/reports/detailed_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "router violations: $violations"
set antenna_nets [check_antennas -report_file $::env(FLOW_DIR)/reports/detailed_route_antennas.rpt]
puts "antenna violations: $antenna_nets"
report_wire_length -summary

write_db $::env(FLOW_DIR)/detailed_route.odb
