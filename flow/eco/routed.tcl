# Common start of the ECO's stages on the routed database: the procedures of reroute and repair, then, by
# open_routed_stage, the database of the stage before with its clock tree as built, the top's constraints
# and the settings that every stage of the release after placement keeps to.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../top/corners.tcl
source [file dirname [info script]]/route_nets.tcl
source [file dirname [info script]]/hold.tcl
source [file dirname [info script]]/../stage_timing.tcl
set eco_scripts [file dirname [info script]]

proc open_routed_stage {name} {
  load_eco_stage $name
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  uplevel #0 [list source $::eco_scripts/../top/settings.tcl]
  set ::block [ord::get_db_block]
  set ::reports $::eco_results/reports
  file mkdir $::reports
}
