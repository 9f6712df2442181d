set corner $::env(VIEW_CORNER)
set views $::env(TOP_VIEWS)
file mkdir $views

# one corner a session, or every view gets the slow clock-to-output
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# the partition's constraints without its drivers, which would be counted into every arc
set source [open $::env(VIEW_SDC)]
set constraints [read $source]
close $source
set kept [lsearch -all -inline -not -regexp [split $constraints \n] {^\s*set_driving_cell}]
set sdc $views/cdm_voter_$corner.sdc
set sink [open $sdc w]
puts $sink [join $kept \n]
close $sink
read_sdc $sdc
source $::env(TOP_RC)
estimate_parasitics -placement

write_timing_model -library_name cdm_voter_$corner -cell_name cdm_voter $views/cdm_voter_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/cdm_voter.lef
}
