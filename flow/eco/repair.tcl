source [file dirname [info script]]/routed.tcl

open_routed_stage scan

# A first repair on wires estimated from the placement, since the new cones come with the small drivers
# of a netlist that was never placed, and their long nets would load the router with detours.
set start [instance_states]
set held [hold_release [touched_since {edit place scan}]]
puts "release nets and cells held: [llength $held]"
estimate_parasitics -placement
puts "timing on the placement, before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design -slew_margin 60 -cap_margin 20
repair_timing -setup -setup_margin 0.3 -skip_last_gasp -skip_cell_moves
legalize_changed $start
estimate_parasitics -placement
puts "timing on the placement, after repair"
report_worst_slack -max -digits 3
set placed_repair [touched_nets $start [instance_states]]
release_held $held

# The new cells' nets are then routed, since the extraction reads no wire on a net without metal and would
# time them as if they had none.
reroute [lsort -unique [concat [touched_since {edit place scan}] $placed_repair]] $reports repair_route
set before [instance_states]
puts "timing on the extracted routes, before repair"
time_extracted $reports repair_start
set touched [lsort -unique [concat [touched_since {edit place scan}] $placed_repair]]
set held [hold_release $touched]

# Setup and hold of the ECO's own paths are repaired with the clock tree left as it is. Sign-off read a new
# net of 1.1 mm with 3.1 ns of slew at its far pin and 0.94 ns of setup lost where this session read 1.3 ns
# at the driver and met, so slew and load keep the margins of the release's global route stage, and
# setup keeps 0.3 ns. Sign-off also read 0.045 ns of hold at the fast corner on a new path that this
# session put above 0.07 ns, so hold keeps 0.08 ns.
repair_round 0.3 0.08

# only what repair added or resized may move
legalize_changed $before
release_held $held

set changed 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
  } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "cells added by repair: $added, resized: $changed"

# timing with the repaired nets estimated from the placement and all others as extracted
puts "timing after repair, its own nets estimated"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_tns -min -digits 3

save_eco_stage repair $before $start
