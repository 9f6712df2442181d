# extraction of a routed DEF as the sign-off extracts a layout, run by OpenROAD: its extractor and the first
# model of the kit's rules, with the cut layers' resistance from the technology LEF
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
