source flow/voter/libraries.tcl
read_db $::env(FLOW_DIR)/stitch.odb
read_sdc $::env(FLOW_SDC)
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# legal rows, then timing repair on placed wires and legal rows again
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
global_connect

# placed timing before the clock tree
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
  > $::env(FLOW_DIR)/reports/detailed_placement_setup.rpt
report_design_area

write_db $::env(FLOW_DIR)/detailed_placement.odb
write_def $::env(FLOW_DIR)/detailed_placement.def
write_verilog $::env(FLOW_DIR)/detailed_placement.v
