source [file dirname [info script]]/load.tcl

load_stage scan

set block [ord::get_db_block]

# supplies of cells, memories and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# partition group as placed
set partitions [instances_of_master cdm_voter]
set lefts [lsort -real -unique [lmap partition $partitions {microns [[$partition getBBox] xMin]}]]
set rights [lsort -real -unique [lmap partition $partitions {microns [[$partition getBBox] xMax]}]]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set channel_middle [expr {([lindex $rights 0] + [lindex $lefts end]) / 2}]
set east_middle [expr {([lindex $rights end] + $core_right) / 2}]

# TopMetal1 straps repeat so that one pair stands in the middle of the vertical channel and
# one in the strip along the east edge; the partitions cut them elsewhere. The offset is to the
# middle of the first strap.
set strap_width 6.0
set strap_gap 3.0
set pair_width [expr {2 * $strap_width + $strap_gap}]
set pairs_between [expr {round(($east_middle - $channel_middle) / 50.0)}]
set strap_pitch [expr {round(($east_middle - $channel_middle) / $pairs_between * 100) / 100.0}]
set strap_offset [expr {round(fmod($channel_middle - ($pair_width - $strap_width) / 2 - $core_left, $strap_pitch) * 100) / 100.0}]
puts [format "TopMetal1 pairs every %.3f um from %.3f um" $strap_pitch $strap_offset]

# core grid: rails, TopMetal1 up and down, TopMetal2 across
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_gap \
  -pitch $strap_pitch -offset $strap_offset
# Each partition's current reaches its middle along the TopMetal2 straps, which set the top's drop. At
# 17 um a rail they cover 68% of the layer, under its 70% density limit.
add_pdn_stripe -grid core -layer TopMetal2 -width 17.0 -pitch 50.0 -offset 5.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# memories: Metal5 across their Metal4 supply pins, up to the TopMetal1 straps
define_pdn_grid -macro -name memories -cells {RM_IHPSG13_.*} -halo 2.0 -starts_with POWER
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -spacing 5.5 -pitch 15.0 -offset 2.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# partitions: the TopMetal2 straps join their TopMetal1 supply pins where they cross
define_pdn_grid -macro -name partitions -cells {cdm_voter} -halo 2.0
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Signal wires on TopMetal1 cross the partition group over the partitions, between their own straps, and
# through the channel between the pairs, where pieces of the core straps would carry no current and only cut
# those wires' tracks. The straps therefore stop at that channel; the pair in the vertical channel stays whole.
set strap_layer [[ord::get_db_tech] findLayer TopMetal1]
set pair_gap_bottom [lindex [lsort -real [lmap partition $partitions {microns [[$partition getBBox] yMax]}]] 0]
set pair_gap_top [lindex [lsort -real [lmap partition $partitions {microns [[$partition getBBox] yMin]}]] end]
set cuts {}
foreach left $lefts right $rights {
  lappend cuts [odb::dbObstruction_create $block $strap_layer [ord::microns_to_dbu $left] \
    [ord::microns_to_dbu $pair_gap_bottom] [ord::microns_to_dbu $right] [ord::microns_to_dbu $pair_gap_top]]
}

pdngen -dont_add_pins -failed_via_report $::env(TOP_RESULTS)/grid_failed_vias.rpt
foreach cut $cuts {
  odb::dbObstruction_destroy $cut
}

# Outside the partition group each TopMetal1 strap widens away from its pair, VDD to the west and VSS to the
# east, to carry the taps' current through the margins and the west strip. Only metal is added, so the vias
# to TopMetal2 stay those of the first width, and the channel and east strip keep theirs for signals.
set widening 6.0
set keep_off 10.0
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set group_bottom [tcl::mathfunc::min {*}[lmap partition $partitions {microns [[$partition getBBox] yMin]}]]
set group_top [tcl::mathfunc::max {*}[lmap partition $partitions {microns [[$partition getBBox] yMax]}]]
set zones [list \
  [list $core_left [expr {$group_top + $keep_off}] $core_right $core_top] \
  [list $core_left $core_bottom $core_right [expr {$group_bottom - $keep_off}]] \
  [list $core_left [expr {$group_bottom - $keep_off}] [expr {[lindex $lefts 0] - $keep_off}] [expr {$group_top + $keep_off}]]]
foreach net_name {VDD VSS} side {-1 1} {
  set added 0
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $strap_layer} {
        continue
      }
      set x1 [microns [$box xMin]]
      set x2 [microns [$box xMax]]
      set y1 [microns [$box yMin]]
      set y2 [microns [$box yMax]]
      foreach zone $zones {
        lassign $zone left bottom right top
        set low [expr {max($y1, $bottom)}]
        set high [expr {min($y2, $top)}]
        if {$high <= $low || $x1 < $left || $x2 > $right} {
          continue
        }
        set edge [expr {$side < 0 ? max($left, $x1 - $widening) : $x1}]
        set far [expr {$side < 0 ? $x2 : min($right, $x2 + $widening)}]
        odb::dbSBox_create $wire $strap_layer [ord::microns_to_dbu $edge] [ord::microns_to_dbu $low] \
          [ord::microns_to_dbu $far] [ord::microns_to_dbu $high] STRIPE
        incr added
      }
    }
  }
  puts "$net_name: $added TopMetal1 strap pieces widened by $widening um"
}

# supply pins where the chip grid taps each rail, three on the north edge and two on the south,
# on the outermost TopMetal2 strap of the rail
set die [$block getDieArea]
set die_width [microns [$die dx]]
set tap_layer [[ord::get_db_tech] findLayer TopMetal2]
set tap_size 10.0
foreach net_name {VDD VSS} signal {POWER GROUND} {
  set net [$block findNet $net_name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] eq $tap_layer} {
        lappend straps [list [microns [$box yMin]] [microns [$box yMax]]]
      }
    }
  }
  set straps [lsort -real -index 0 $straps]
  set term [odb::dbBTerm_create $net $net_name]
  $term setIoType INOUT
  $term setSigType $signal
  foreach {strap share} [list [lindex $straps end] 0.1667 [lindex $straps end] 0.5 [lindex $straps end] 0.8333 \
                              [lindex $straps 0] 0.25 [lindex $straps 0] 0.75] {
    lassign $strap bottom top
    # on a 10 nm step, since the kit wants every shape on its 5 nm grid
    set x [expr {round($share * $die_width * 100) / 100.0}]
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $tap_layer \
      [ord::microns_to_dbu [expr {$x - $tap_size / 2}]] [ord::microns_to_dbu $bottom] \
      [ord::microns_to_dbu [expr {$x + $tap_size / 2}]] [ord::microns_to_dbu $top]
    $pin setPlacementStatus FIRM
    puts [format "%s tap at %.2f %.2f" $net_name $x [expr {($bottom + $top) / 2}]]
  }
}

# every shape of each rail joined to its taps
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage grid
