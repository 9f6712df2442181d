source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl

read_db $::env(TOP_RESULTS)/detailed_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/settings.tcl

set reports $::env(TOP_RESULTS)/reports

# plain fill in every gap of the rows, since decap cells break the Metal1 spacing rule M1.b beside some cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
set faults [check_wiring]
puts "wiring faults: $faults"

# the final database is written before extraction, which drops the router's patches
save_stage final
write_verilog $::env(TOP_RESULTS)/final.v

# timing on the extracted wires
extract_parasitics -ext_model_file $::env(TOP_RCX_RULES)
write_spef $::env(TOP_RESULTS)/final.spef

# The extraction annotates its session's corners unevenly, which read hold 0.4 ns worse at the slow corner
# than the written parasitics give; both corners are timed on the written file.
read_spef $::env(TOP_RESULTS)/final.spef
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_latency -include_internal_latency -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
  > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 \
  > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_design_area
