source [file dirname [info script]]/routed.tcl

open_routed_stage repair

set before [instance_states]

# nets that repair added, resized or moved, and those that the router left with violations before repair
set names [lsort -unique [concat [touched_since repair] [violation_nets $reports/repair_route_drc.rpt]]]
reroute $names $reports route

# Repair on the extracted wires, of the ECO's paths and of the release's nets that the router moved aside
# to make room, with the clock tree kept, and the nets that it changes routed again. Sign-off read two
# such release nets 50% and 150% longer, over the load and slew limits, so slew and load are repaired in
# every round with the margins of the release's global route stage. Rerouting moves slack too, so this is
# done again while setup misses its margin of 0.3 ns or hold its 0.02 ns, three times at most.
puts "timing on the extracted routes, before repair"
time_extracted $reports route_start
for {set round 1} {$round <= 3} {incr round} {
  if {$round > 1 && [worst_slack -max] >= 0.3 && [worst_slack -min] >= 0.02} {
    break
  }
  set repaired [instance_states]
  repair_round 0.3 0.02
  legalize_changed $repaired
  set changed [touched_nets $repaired [instance_states]]
  puts "nets changed by repair round $round: [llength $changed]"
  if {![llength $changed]} {
    break
  }
  reroute $changed $reports route_round$round
  puts "timing on the extracted routes, after repair round $round"
  time_extracted $reports route_round$round
}

set antenna_nets [check_antennas -report_file $reports/route_antennas.rpt]
puts "antenna violations after routing: $antenna_nets"

# Diodes where the new wires break the antenna rules, placed with every other cell held, and their nets
# routed again.
if {$antenna_nets} {
  set cells_before [instance_states]
  repair_antennas sg13g2_antennanp -ratio_margin 30
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend held $inst
    }
  }
  legalize_holding $held
  reroute [touched_nets $cells_before [instance_states]] $reports route_antennas
  set antenna_nets [check_antennas -report_file $reports/route_antennas.rpt]
  puts "antenna violations after repair: $antenna_nets"
}

# plain fill, as in the release
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
set faults [check_wiring]
puts "wiring faults: $faults"
report_wire_length -summary

save_eco_stage route $before
