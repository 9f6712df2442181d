# start of a repair stage on the routed database: the database of the stage named by previous_stage, with
# the corners, the functional constraints on the built clock tree, the layer settings and the reports
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl

read_db $::env(TOP_RESULTS)/$previous_stage.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../stage_timing.tcl

set reports $::env(TOP_RESULTS)/reports
set block [ord::get_db_block]
