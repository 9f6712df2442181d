source flow/voter/corners.tcl
read_db $::env(FLOW_DIR)/clock_tree.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/voter/settings.tcl
source flow/stage_timing.tcl

# Capacity held back for the detailed router: most on Metal2, which the cells' pins crowd and which slows
# detailed routing most, less on Metal3, little on Metal4 and Metal5.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
file delete $::env(FLOW_DIR)/reports/global_route_congestion.rpt
global_route -verbose -congestion_report_file $::env(FLOW_DIR)/reports/global_route_congestion.rpt

# timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# repair of what the routes broke, with the routes of the changed nets made again
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# diodes where a net breaks the antenna rules, with a margin for what detailed routing adds
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
global_connect
set antenna_nets [check_antennas -report_file $::env(FLOW_DIR)/reports/global_route_antennas.rpt]
puts "antenna violations after repair: $antenna_nets"

# timing as detailed routing will start from it
estimate_parasitics -global_routing
report_stage_timing $::env(FLOW_DIR)/reports global_route

write_db $::env(FLOW_DIR)/global_route.odb
write_def $::env(FLOW_DIR)/global_route.def
