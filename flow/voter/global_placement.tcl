source flow/voter/libraries.tcl
read_db $::env(FLOW_DIR)/grid.odb
read_sdc $::env(FLOW_SDC)

# wire estimates from the layers that carry most signals and the clock
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# cells spread over the free rows, by timing and congestion
global_placement -timing_driven -routability_driven -density 0.55

# a buffer at every port, then electrical repair, which also builds the scan enable tree
buffer_ports
estimate_parasitics -placement
repair_design
global_connect

# timing before the clock tree
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(FLOW_DIR)/reports/global_placement_setup.rpt

write_db $::env(FLOW_DIR)/global_placement.odb
write_def $::env(FLOW_DIR)/global_placement.def
write_verilog $::env(FLOW_DIR)/global_placement.v
