source [file dirname [info script]]/routed.tcl

open_routed_stage fix2

# the final database is written before extraction, as in the release's own final stage
write_db $::eco_results/final.odb
write_def $::eco_results/final.def
write_verilog $::eco_results/final.v

# Parasitics with the kit's extraction rules, which the sign-off command uses; the platform's file, which
# the release's final stage names, holds the same rules.
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::eco_results/final.spef
read_spef $::eco_results/final.spef
puts "timing on the extracted routes"
report_stage_timing $reports final
