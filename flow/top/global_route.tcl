source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl

read_db $::env(TOP_RESULTS)/clock_tree.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../stage_timing.tcl

set block [ord::get_db_block]
set reports $::env(TOP_RESULTS)/reports
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# The antenna check sees only what the partition's abstract states about the gates behind its pins, and 12
# of its pins state nothing, so a long bus wire at its edge can break the rule in the layout while the check
# passes. Every input pin of a partition gets a diode beside it in the margin, and every top gate that a
# partition output drives gets one beside that gate.
proc add_diode {net x y name} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set micron [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $micron)}]
set clearance [expr {round(6.0 * $micron)}]
set inputs 0
set gates 0
foreach partition [instances_of_master cdm_voter] {
  set box [$partition getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {([$pin yMin] + [$pin yMax]) / 2 > $middle} {
        set y [expr {[$box yMax] + $clearance}]
      } else {
        set y [expr {[$box yMin] - $clearance - $row_height}]
      }
      add_diode $net $x $y "antenna_[$partition getName]_[incr inputs]"
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] isBlock]} {
          continue
        }
        set location [$gate getLocation]
        add_diode $net [lindex $location 0] [lindex $location 1] "antenna_[$partition getName]_load_[incr gates]"
      }
    }
  }
}
puts "partition diodes: $inputs at inputs, $gates at driven gates"
global_connect
detailed_placement
check_placement -verbose

# Capacity held back for the detailed router: most on Metal2, which the cells' pins crowd, less on Metal3,
# little above.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# More than 300 wires run between the margins, mostly the north pair's results to their registers in the
# south margin, and the 30 um vertical channel between the partitions holds about 75 of them. Over the
# partitions TopMetal1 is free between their supply straps, and its low resistance suits these runs, which
# no buffer can break. The channel is therefore closed to the global router, which routes them there.
set group_bottom [tcl::mathfunc::min {*}[lmap partition [instances_of_master cdm_voter] {microns [[$partition getBBox] yMin]}]]
set group_top [tcl::mathfunc::max {*}[lmap partition [instances_of_master cdm_voter] {microns [[$partition getBBox] yMax]}]]
set channel_left [tcl::mathfunc::min {*}[lmap partition [instances_of_master cdm_voter] {microns [[$partition getBBox] xMax]}]]
set channel_right [tcl::mathfunc::max {*}[lmap partition [instances_of_master cdm_voter] {microns [[$partition getBBox] xMin]}]]
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set_global_routing_region_adjustment [list $channel_left $group_bottom $channel_right $group_top] -layer $layer \
    -adjustment 1.0
}
# Nets that cross the partition group from north to south, with pins 1 mm or more apart and all of them east
# of the group's west edge, most of them the north pair's results on their way to the south margin, keep to
# Metal4 and above. On the second layout 48 mm of their vertical wire ran on Metal2, where the sign-off's
# slews grew. Kept to Metal5 and TopMetal1 alone, they asked for more TopMetal1 tracks over the southeast
# partition than its supply straps leave, and detailed routing ended with 36 shorts there; Metal4 takes the
# rest, and the router chooses the layers by their resistance. Nets that reach into the west strip stay
# free, since its TopMetal1 carries the top's supply straps.
set group_west [tcl::mathfunc::min {*}[lmap partition [instances_of_master cdm_voter] {[$partition getBBox] xMin}]]
proc crossing_span {net west} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $ys] < 2 || [tcl::mathfunc::min {*}$xs] < $west} {
    return 0.0
  }
  microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [crossing_span $net $group_west] >= 1000.0} {
    lappend long_nets $net
  }
}
source [file dirname [info script]]/../../tools/net_layers.tcl
route_nets_on_layers $long_nets Metal4 TopMetal1
puts "nets kept to Metal4 to TopMetal1: [llength $long_nets]"

file delete $reports/global_route_congestion.rpt

# The overflow that stays lies on Metal2 in the channel between the partitions, against the capacity that
# the adjustment above holds back for pin access, where no cell stands. The detailed router, which has all
# the tracks, routed such a result without a violation, so the global routes are kept with it.
global_route -verbose -allow_congestion -congestion_report_file $reports/global_route_congestion.rpt

# timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Repair of what the routes broke, with the routes of the changed nets made again. Wires between the
# margins cross the partition group where no buffer can stand, and on one of them a small driver reached
# 3.2 ns of slew at sign-off while the global routes showed it under the 2.5 ns limit, so slews are
# repaired to 1 ns here. Sign-off's slow corner also takes 1.12 times the extracted capacitance, which put
# two long scan inputs 4% and 13% over their drivers' limits, so capacitance keeps a fifth in hand.
global_route -start_incremental
repair_design -slew_margin 60 -cap_margin 20

# The control registers' long wires to the far partitions came out of repair with chains of small
# buffers near 0.3 ns of slack. A margin here makes repair work on them too.
repair_timing -setup -setup_margin 0.4
repair_timing -hold -hold_margin 0.1
repair_shift_hold 0.1
detailed_placement
global_route -end_incremental

# diodes where a net breaks the antenna rules, with a margin for what detailed routing adds
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
global_connect
set antenna_nets [check_antennas -report_file $reports/global_route_antennas.rpt]
puts "antenna violations after repair: $antenna_nets"

# timing as detailed routing will start from it
estimate_parasitics -global_routing
report_stage_timing $reports global_route

save_stage global_route
