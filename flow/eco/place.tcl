source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/hold.tcl

read_libraries
load_eco_stage edit
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/../top/settings.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set before [instance_states]
set new_cells [lmap name [new_instances] {find_instance $name}]
set is_new {}
foreach cell $new_cells {
  dict set is_new $cell 1
}

# Each new cell starts at the mean of what it reads from and what it drives, with wide nets (clock,
# reset, scan enable) left out, since their pins lie all over the die. New cells that face each other
# are averaged again until they settle.
proc pin_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

set wide 16
proc anchors {cell} {
  set fixed {}
  set movable {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $cell || [is_diode [$other getInst]]} {
        continue
      }
      if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        lappend others $other
      }
    }
    if {[llength $others] > $::wide} {
      continue
    }
    foreach other $others {
      if {[dict exists $::is_new [$other getInst]]} {
        lappend movable [$other getInst]
      } else {
        lappend fixed [pin_center $other]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  list $fixed $movable
}

set start {}
foreach cell $new_cells {
  lassign [anchors $cell] fixed movable
  dict set links $cell [list $fixed $movable]
  if {[llength $fixed]} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $fixed {lindex $point 0}]] / [llength $fixed]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $fixed {lindex $point 1}]] / [llength $fixed]}]
  } else {
    lassign [$cell getLocation] x y
  }
  dict set start $cell [list $x $y]
}
for {set round 0} {$round < 20} {incr round} {
  set next {}
  dict for {cell point} $start {
    lassign [dict get $links $cell] fixed movable
    set points [concat $fixed [lmap other $movable {dict get $start $other}]]
    if {![llength $points]} {
      dict set next $cell $point
      continue
    }
    dict set next $cell [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
  }
  set start $next
}
dict for {cell point} $start {
  lassign $point x y
  set master [$cell getMaster]
  $cell setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $cell setPlacementStatus PLACED
}

# wire of the new cells' nets, by half perimeter
proc new_wire {cells} {
  set nets {}
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= $::wide} {
        dict set nets $net 1
      }
    }
  }
  set total 0.0
  foreach net [dict keys $nets] {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [pin_center $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set total [expr {$total + [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
      + [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
  }
  return $total
}
set wire_before [new_wire $new_cells]

# Every other cell is held while the new ones are spread from there by the global placer, which weighs
# their wire against the room left in the rows, and then legalized.
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
global_placement -incremental -density 0.9
foreach inst $held {
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement {400 100}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# how far the new cells stand from where their pins drew them
set moves {}
foreach cell $new_cells {
  lassign [dict get $start $cell] x y
  set box [$cell getBBox]
  set distance [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
  lappend moves [list $distance [$cell getName] [microns [$box xMin]] [microns [$box yMin]]]
}
set moves [lsort -real -decreasing -index 0 $moves]
set far [llength [lsearch -all -real -index 0 -exact $moves 0.0]]
set over [lmap move $moves {
  if {[lindex $move 0] <= 20.0} {
    continue
  }
  set move
}]
puts [format "placed %d new cells, mean move %.1f um, largest %.1f um, %d moved over 20 um" [llength $new_cells] \
  [expr {[tcl::mathop::+ 0.0 {*}[lmap move $moves {lindex $move 0}]] / max(1, [llength $moves])}] \
  [lindex $moves 0 0] [llength $over]]
foreach move [lrange $over 0 19] {
  puts [format "moved %.1f um: %s to %.1f %.1f" {*}$move]
}
set wire_after [new_wire $new_cells]
puts [format "new cells' wire by half perimeter: %.0f um at the mean of their pins, %.0f um placed" $wire_before $wire_after]

# Added registers take the clock and reset leaves of the nearest register on the same branches, on a
# leaf that has room under the library's fanout limit of 8. A branch is named by the first cell above the
# leaf that is no buffer or inverter, a clock gate's copies counting as the gate.
proc branch_root {net} {
  if {[dict exists $::roots $net]} {
    return [dict get $::roots $net]
  }
  set current $net
  set root ""
  while {$root eq ""} {
    if {[llength [$current getBTerms]]} {
      set root [[lindex [$current getBTerms] 0] getName]
      break
    }
    set driver [net_driver $current]
    if {$driver eq "NULL"} {
      set root "undriven [$current getName]"
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [[$driver getMaster] getName]]} {
      set current [[$driver findITerm A] getNet]
    } else {
      set root [regsub {_copy\d+$} [$driver getName] ""]
    }
  }
  dict set ::roots $net $root
  return $root
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc loads {net} {
  expr {[llength [$net getITerms]] - ([net_driver $net] ne "NULL")}
}

# nearest registers of a branch on a pin, as {distance register}, nearest first
proc nearest_on_branch {flop pin root} {
  lassign [$flop getLocation] x y
  set found {}
  foreach register $::registers {
    set net [[$register findITerm $pin] getNet]
    if {$net eq "NULL" || [branch_root $net] ne $root} {
      continue
    }
    lassign [$register getLocation] other_x other_y
    lappend found [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $register]
  }
  lsort -integer -index 0 $found
}

set roots {}
set registers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $is_new $inst]} {
    lappend registers $inst
  }
}

# resets: the nearest leaf with room, else the nearest
set added_flops [lmap line [read_lines $::env(ECO_CONES)/added.txt] {find_instance [lindex $line 0]}]
foreach flop $added_flops {
  set root [branch_root [[$flop findITerm RESET_B] getNet]]
  [$flop findITerm RESET_B] disconnect
  set candidates [nearest_on_branch $flop RESET_B $root]
  set chosen [lindex $candidates 0]
  foreach candidate $candidates {
    if {[loads [[[lindex $candidate 1] findITerm RESET_B] getNet]] < 8} {
      set chosen $candidate
      break
    }
  }
  lassign $chosen distance register
  set net [[$register findITerm RESET_B] getNet]
  [$flop findITerm RESET_B] connect $net
  puts [format "RESET_B of %s on %s (%d loads), %.1f um away" [$flop getName] [$net getName] [loads $net] [microns $distance]]
}

# Clocks: a leaf with room within reach, else a new leaf. Added registers without one are gathered in
# groups of up to eight within reach of each other, to keep the leaf's wire and its latency short, and
# each group gets a copy of the nearest leaf driver of its branch whose parent has room, driven from that
# parent, so that it sits at the same depth of the tree as its twin. A copy is at least of size 4, since a
# weaker twin served fewer or nearer registers and its copy came out 0.2 ns later than the tree.
set reach [ord::microns_to_dbu 60.0]
set homeless {}
foreach flop $added_flops {
  set net [[$flop findITerm CLK] getNet]
  set root [branch_root $net]
  [$flop findITerm CLK] disconnect
  set placed 0
  foreach candidate [nearest_on_branch $flop CLK $root] {
    lassign $candidate distance register
    if {$distance > $reach} {
      break
    }
    set net [[$register findITerm CLK] getNet]
    if {[loads $net] < 8} {
      [$flop findITerm CLK] connect $net
      puts [format "CLK of %s on %s (%d loads), %.1f um away" [$flop getName] [$net getName] [loads $net] [microns $distance]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    dict lappend homeless $root $flop
  }
}

set leaves 0
dict for {root flops} $homeless {
  while {[llength $flops]} {
    set first [lindex $flops 0]
    lassign [$first getLocation] x y
    set group {}
    foreach entry [lsort -integer -index 0 [lmap flop $flops {
      lassign [$flop getLocation] other_x other_y
      list [expr {abs($other_x - $x) + abs($other_y - $y)}] $flop
    }]] {
      if {[llength $group] < 8 && [lindex $entry 0] <= $reach} {
        lappend group [lindex $entry 1]
      }
    }
    set flops [lmap flop $flops {
      if {$flop in $group} {
        continue
      }
      set flop
    }]
    set center_x [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex [$flop getLocation] 0}]] / [llength $group]}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex [$flop getLocation] 1}]] / [llength $group]}]
    set twin "NULL"
    foreach candidate [nearest_on_branch $first CLK $root] {
      set driver [net_driver [[[lindex $candidate 1] findITerm CLK] getNet]]
      set parent_input "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set parent_input $iterm
        }
      }
      if {$parent_input ne "NULL" && [loads [$parent_input getNet]] < 8} {
        set twin $driver
        break
      }
    }
    if {$twin eq "NULL"} {
      set twin [net_driver [[[lindex [nearest_on_branch $first CLK $root] 0 1] findITerm CLK] getNet]]
      puts "no leaf driver of $root near [$first getName] has a parent with room; [$twin getName] is copied anyway"
    }
    set master [[$twin getMaster] getName]
    if {[regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size] && $size < 4} {
      set master ${family}_4
    }
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_clock_leaf_[incr leaves]"]
    foreach iterm [$twin getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        [$leaf findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set leaf_net [odb::dbNet_create $block "eco_clock_leaf_${leaves}_net"]
    $leaf_net setSigType CLOCK
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $leaf_net
      }
    }
    foreach flop $group {
      [$flop findITerm CLK] connect $leaf_net
    }
    $leaf setLocation $center_x $center_y
    $leaf setPlacementStatus PLACED
    dict set is_new $leaf 1
    lappend new_cells $leaf
    puts [format "clock leaf %s (%s), a copy of %s, for %d added registers" [$leaf getName] $master [$twin getName] \
      [llength $group]]
  }
}
puts "clock leaves added: $leaves"

# the new leaf drivers take legal sites, every other cell held
if {$leaves} {
  set held {}
  foreach inst [$block getInsts] {
    if {![string match eco_clock_leaf_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend held $inst
    }
  }
  legalize_holding $held -max_displacement {400 100}
}

# timing on the placement, the old wires read as estimates too
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_eco_stage place $before
