source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl

read_db $::env(TOP_RESULTS)/antenna_eco.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../stage_timing.tcl

set reports $::env(TOP_RESULTS)/reports

# plain fill in every gap of the rows, since decap cells break the Metal1 spacing rule M1.b beside some cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
source [file dirname [info script]]/../../tools/routed_repair.tcl
set faults [wiring_faults]
puts "wiring faults: $faults"

# the final database is written before extraction, which drops the router's patches
save_stage final
write_verilog $::env(TOP_RESULTS)/final.v

# timing on the extracted wires, as the sign-off reads them
source [file dirname [info script]]/../corner_parasitics.tcl
read_corner_parasitics $::env(TOP_RESULTS) final [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(TOP_MACRO_LEFS)] \
  $::env(TOP_RCX_RULES) {slow typ fast}
report_stage_timing $reports final
