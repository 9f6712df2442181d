set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# one corner a session, or every view gets the slow corner's clock-to-output
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb

# the partition's constraints without the drivers of its inputs, which would be counted into every arc
set source [open $::env(FLOW_SDC)]
set kept [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set sdc $views/cdm_voter_$corner.sdc
set sink [open $sdc w]
puts $sink [join $kept \n]
close $sink
set ::clock_tree_built 1
read_sdc $sdc
source $::env(PLATFORM_RC)
extract_parasitics -ext_model_file $::env(RCX_RULES)

write_timing_model -library_name cdm_voter_$corner -cell_name cdm_voter $views/cdm_voter_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/cdm_voter.lef
}
