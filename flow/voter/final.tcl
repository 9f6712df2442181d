source flow/voter/corners.tcl
read_db $::env(FLOW_DIR)/detailed_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/voter/settings.tcl
source flow/stage_timing.tcl

# plain fill in every gap of the rows; decap cells break the kit's Metal1 spacing rule M1.b beside some cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
source tools/routed_repair.tcl
set faults [wiring_faults]
puts "wiring faults: $faults"

# the final database is written before extraction, which drops the router's patches
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v

# timing on the extracted wires, as the sign-off reads them
source flow/corner_parasitics.tcl
read_corner_parasitics $::env(FLOW_DIR) final [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] \
  $::env(RCX_RULES) {slow fast}
source flow/voter/clock_window.tcl
clock_spread $::env(FLOW_DIR)/clock_window.txt
report_stage_timing $::env(FLOW_DIR)/reports final
