# Buffer trees for the nets that carry a synchronized reset to the top's flops, sourced by the placement
# stage before its repair of slew, load and fanout
#
# The pixel reset leaves its synchronizer in the southwest and reaches some 5,900 flops over the whole die.
# Left to the repair of slew and load, its Steiner tree was buffered as it ran, and the way to the record
# queue in the northeast corner passed 65 buffers, 9.3 ns at the slow corner against the 8.7 ns period,
# which broke the recovery check by 1.9 ns on the global routes. Here the loads are split by place into
# clusters of at most eight, the kit's fanout limit, each under a buffer at its centre, and the buffers
# likewise, level by level up to the driver; the repair that follows then only buffers the long wires of
# the upper levels.
set reset_tree_fanout 8
set reset_tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

# the members split by place, along the longer side, into groups of at most size
proc split_by_place {members size} {
  if {[llength $members] <= $size} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] [split_by_place [lrange $sorted $half end] $size]
}

# a tree under the net's driver; each member is {iterm x y}
proc build_reset_tree {net} {
  set block [ord::get_db_block]
  set members {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend members [list $iterm {*}[iterm_location $iterm]]
    }
  }
  set level 0
  set cells 0
  while {[llength $members] > $::reset_tree_fanout} {
    set master [[ord::get_db] findMaster [lindex $::reset_tree_cells [expr {min($level, [llength $::reset_tree_cells] - 1)}]]]
    set next {}
    foreach group [split_by_place $members $::reset_tree_fanout] {
      set x [expr {round([tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / double([llength $group]))}]
      set name "reset_tree_[$net getId]_${level}_[incr cells]"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm X] connect $branch
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set members $next
    incr level
  }
  puts "reset tree on [$net getName]: $cells buffers in $level levels"
}

# The loads below a net through plain buffers, and those buffers; placement has already buffered the
# largest nets
proc is_plain_buffer {inst} {
  regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

# buffers of ports, which the sign-off wants between a port and any logic, stay
proc is_port_buffer {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
      return 1
    }
  }
  return 0
}

proc loads_through_buffers {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_plain_buffer $inst] && ![is_port_buffer $inst]} {
      lassign [loads_through_buffers [[$inst findITerm X] getNet]] below_loads below_buffers
      lappend loads {*}$below_loads
      lappend buffers $inst {*}$below_buffers
    } else {
      lappend loads $iterm
    }
  }
  list $loads $buffers
}

# Nets driven by no plain buffer and no tie cell, with at least 500 reset pins of flops below them, lose the
# buffers that placement put below them, other than those of ports, and get a tree. The constant nets of
# flops without a reset keep their tie cells.
set reset_roots {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [is_plain_buffer $driver] || [regexp {^sg13g2_tie} [[$driver getMaster] getName]]} {
    continue
  }
  lassign [loads_through_buffers $net] loads buffers
  set resets [llength [lsearch -all [lmap iterm $loads {[$iterm getMTerm] getName}] RESET_B]]
  if {$resets >= 500} {
    lappend reset_roots [list $net $loads $buffers]
  }
}
foreach root $reset_roots {
  lassign $root net loads buffers
  set old_nets [lmap buffer $buffers {[$buffer findITerm X] getNet}]
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach old_net $old_nets {
    if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
      odb::dbNet_destroy $old_net
    }
  }
  puts "reset net [$net getName]: [llength $buffers] buffers of placement taken out, [llength $loads] loads"
  build_reset_tree $net
}
