set previous_stage clock_trim
source [file dirname [info script]]/routed_stage.tcl
source [file dirname [info script]]/routed_edits.tcl
source [file dirname [info script]]/../corner_parasitics.tcl
source [file dirname [info script]]/../../tools/routed_repair.tcl
source [file dirname [info script]]/../../tools/net_layers.tcl

set lefs [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(TOP_MACRO_LEFS)]
set rules $::env(TOP_RCX_RULES)
set route_args {-no_timing -bottom_routing_layer Metal2 -top_routing_layer TopMetal1}
set extract_args [list -ext_model_file $rules]
take_cut_resistances $::env(TECH_LEF)

# worst setup slack at the slow corner and hold slack at the fast one, in both modes, on the parasitics read
proc mode_slacks {} {
  set slacks [list [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
  read_sdc $::env(TOP_SHIFT_SDC)
  lappend slacks [worst_slack -max -corner slow] [worst_slack -min -corner fast]
  unset_case_analysis [get_ports {rst_pix_n rst_apb_n}]
  read_sdc $::env(TOP_SDC)
  return $slacks
}

proc own_extraction {name} {
  extract_parasitics -ext_model_file $::env(TOP_RCX_RULES)
  write_spef $::env(TOP_RESULTS)/$name.spef
  read_spef $::env(TOP_RESULTS)/$name.spef
}

# The sign-off's aims: at least 0.1 ns of setup and 0.03 ns of hold in both modes, on parasitics as the
# sign-off reads them (Timing correlation, Twelve-bin derivative in the architecture).
set setup_aim 0.1
set hold_aim 0.03

# The router follows the global routes' layers without timing, and a few paths that met on the global routes
# miss on the extracted wires, such as the shift mode's crossing budgets of the register interface. They are
# repaired on those wires in rounds, in both modes. The rounds time on the stage's own extraction, which reads
# the setup paths better than the sign-off's parasitics do, mostly by the sign-off's factor of 1.12 on
# capacitance at the slow corner. Their margins are therefore the aims plus the gap between the two
# extractions on this database, measured before each pass; a second pass follows if the sign-off's reading
# is still short of the aims.
for {set pass 1} {$pass <= 2} {incr pass} {
  own_extraction routed_own_$pass
  lassign [mode_slacks] own_setup own_hold own_shift_setup own_shift_hold
  read_corner_parasitics $::env(TOP_RESULTS) routed_corners_$pass $lefs $rules {slow typ fast}
  lassign [mode_slacks] setup hold shift_setup shift_hold
  puts [format "pass %d before repair: setup %.3f / %.3f ns, hold %.3f / %.3f ns (sign-off's parasitics / own,\
    functional mode); shift mode setup %.3f / %.3f ns, hold %.3f / %.3f ns" $pass $setup $own_setup $hold $own_hold \
    $shift_setup $own_shift_setup $shift_hold $own_shift_hold]
  if {$pass > 1 && min($setup, $shift_setup) >= $setup_aim && min($hold, $shift_hold) >= $hold_aim} {
    break
  }
  set setup_margin [expr {$setup_aim + max(0.0, $own_setup - $setup, $own_shift_setup - $shift_setup)}]
  set hold_margin [expr {$hold_aim + max(0.0, $own_hold - $hold, $own_shift_hold - $shift_hold)}]
  puts [format "pass %d: repair with setup margin %.3f ns and hold margin %.3f ns" $pass $setup_margin $hold_margin]
  repair_in_rounds $setup_margin $hold_margin $extract_args $route_args
}

# Load and slew limits are then repaired on the parasitics scaled as the sign-off scales them, which left
# two drivers up to 3% over their load limit after the rounds above; limits tightened for the rounds
# instead counted 600 pins, most of them within their own cells' limits, and left the slews. The wires of
# every net on a new, resized or moved cell are taken up and routed again.
read_corner_parasitics $::env(TOP_RESULTS) routed_rounds $lefs $rules {slow typ fast}
set snapshot [placement_snapshot]
global_route -start_incremental -allow_congestion
repair_design
detailed_placement
puts "nets routed again for limits: [route_changed_nets $snapshot $route_args]"

# Slews still over their limit come from wires that cross the partition group where no buffer can stand: on
# the third layout, seven pins behind buf_8 drivers of 5 to 6 mm of wire. Their drivers take the largest size
# of their kind, and the nets on the resized cells are routed again.
proc slew_violators {name} {
  read_corner_parasitics $::env(TOP_RESULTS) $name $::lefs $::rules {slow typ fast}
  set report $::reports/${name}_slews.rpt
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set pins {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+/\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+} $line -> name]} {
      lappend pins [get_pins [string map {[ \\[ ] \\]} $name]]
    }
  }
  close $channel
  return $pins
}

set upsized {}
foreach pin [slew_violators routed_limits] {
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_full_name [get_property $driver instance]]
    set master [get_property [get_property $driver instance] ref_name]
    if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size] && $size < 16 && $cell ni $upsized} {
      lappend upsized $cell
    }
  }
}
if {[llength $upsized]} {
  set snapshot [placement_snapshot]
  global_route -start_incremental -allow_congestion
  foreach name $upsized {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name in the database"
    }
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind
    $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_16]
  }
  detailed_placement
  puts "drivers of slews over their limit upsized: [llength $upsized], nets routed again: [route_changed_nets $snapshot $route_args]"
}

# Slews left behind the largest drivers lie at the far end of wires that run 2 mm down the channel between
# the partitions, where no cell can stand, on Metal4: on the fifth layout two pins 0.02 and 0.04 ns over
# their limit. Those nets keep to Metal5 and TopMetal1, so that their north-south run takes TopMetal1,
# whose resistance per micron is a small fraction of Metal4's, and are routed again.
set thick {}
foreach pin [slew_violators routed_upsized] {
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {$name ni [lmap kept $thick {$kept getName}]} {
    lappend thick [$block findNet $name]
  }
}
if {[llength $thick]} {
  set snapshot [placement_snapshot]
  global_route -start_incremental -allow_congestion
  route_nets_on_layers $thick Metal5 TopMetal1
  puts "nets of slews still over their limit kept to Metal5 and TopMetal1: [llength $thick], routed again:\
    [route_changed_nets $snapshot $route_args $thick]"
}

set violations [mend_routes]
puts "router violations: $violations"
set antenna_nets [check_antennas -report_file $reports/routed_repair_antennas.rpt]
puts "antenna violations: $antenna_nets"

save_stage routed_repair

# timing as the sign-off will see it, in both modes
read_corner_parasitics $::env(TOP_RESULTS) routed_repair $lefs $rules {slow typ fast}
lassign [mode_slacks] setup hold shift_setup shift_hold
puts [format "after repair on the sign-off's parasitics: setup %.3f ns, hold %.3f ns; shift mode setup %.3f ns,\
  hold %.3f ns" $setup $hold $shift_setup $shift_hold]
report_stage_timing $reports routed_repair
