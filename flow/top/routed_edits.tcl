# edits of placed cells on the routed top, with the wires of every net that they touch taken up and routed
# again; sourced by the routed stages

# every instance's master and place, to tell afterwards which cells an edit created, resized or moved
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $snapshot
}

# The nets on each instance that is new, resized or moved since the snapshot, and the nets named in extra, lose
# their wires; global routing then ends the incremental pass that the caller opened, and detailed routing
# routes them again. Returns the count of nets taken up.
proc route_changed_nets {snapshot route_args {extra {}}} {
  set touched [dict create]
  foreach net $extra {
    dict set touched [$net getName] $net
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  global_connect
  detailed_route {*}$route_args
  dict size $touched
}

# Free places in the rows for new cells, outside the regions of placement groups, so that a cell lands next
# to where it is wanted on a crowded layout: the legalizer put a delay cell 770 um away where it had been
# asked into the south margin's region, which keeps other cells out.
proc row_occupancy {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
  }
  set ::row_height [expr {[lindex [dict get $rows [lindex [dict keys $rows] 0]] 0 4] - [lindex [dict keys $rows] 0]}]
  set ::row_segments $rows
  set ::row_ys [lsort -integer [dict keys $rows]]
  set ::row_taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    occupy [$inst getBBox]
  }
  # the regions of placement groups, which the legalizer keeps other cells out of
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      occupy $box
    }
  }
}

proc occupy {box} {
  foreach y $::row_ys {
    if {$y + $::row_height <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    dict lappend ::row_taken $y [list [$box xMin] [$box xMax]]
  }
}

# the free place nearest to x y for a master, searched over rows within reach, or "" if none
proc free_place {master x y {reach_rows 30} {reach_x 200.0}} {
  set width [$master getWidth]
  set reach [ord::microns_to_dbu $reach_x]
  set best ""
  set best_cost inf
  foreach row_y $::row_ys {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $reach_rows * $::row_height || $dy >= $best_cost} {
      continue
    }
    set taken [expr {[dict exists $::row_taken $row_y] ? [lsort -integer -index 0 [dict get $::row_taken $row_y]] : {}}]
    foreach segment [dict get $::row_segments $row_y] {
      lassign $segment left right orient site
      # gaps between the taken pieces of this segment
      set cursor $left
      foreach piece [concat $taken [list [list $right $right]]] {
        lassign $piece piece_left piece_right
        if {$piece_right <= $cursor} {
          continue
        }
        set gap_left [expr {$left + (($cursor - $left + $site - 1) / $site) * $site}]
        set gap_right [expr {min($piece_left, $right)}]
        if {$gap_right - $gap_left >= $width} {
          set want [expr {min(max($x, $gap_left), $gap_right - $width)}]
          set want [expr {$left + (($want - $left) / $site) * $site}]
          if {$want < $gap_left} {
            set want $gap_left
          }
          set cost [expr {abs($want - $x) + $dy}]
          if {abs($want - $x) <= $reach && $cost < $best_cost} {
            set best_cost $cost
            set best [list $want $row_y $orient]
          }
        }
        set cursor [expr {max($cursor, $piece_right)}]
        if {$cursor >= $right} {
          break
        }
      }
    }
  }
  return $best
}

# a new instance put at the free place nearest to x y, or left there for the legalizer if none is near
proc place_near {inst x y} {
  set place [free_place [$inst getMaster] $x $y]
  if {$place eq ""} {
    $inst setLocation $x $y
    puts "no free place near [microns $x] [microns $y] for [$inst getName]"
  } else {
    lassign $place px py orient
    $inst setOrient $orient
    $inst setLocation $px $py
    occupy [$inst getBBox]
  }
  $inst setPlacementStatus PLACED
}
