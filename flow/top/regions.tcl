source [file dirname [info script]]/load.tcl

load_stage grid

set block [ord::get_db_block]
set halo 10.0

# side of a memory that its signal pins face
proc pin_side {memory} {
  set box [$memory getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set above 0
  set below 0
  foreach iterm [$memory getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {([$pin yMin] + [$pin yMax]) / 2 > $middle} {
      incr above
    } else {
      incr below
    }
  }
  expr {$above > $below ? "north" : "south"}
}

proc memory_named {pattern} {
  foreach memory [instances_of_master RM_IHPSG13_*] {
    if {[string match $pattern [$memory getName]]} {
      return $memory
    }
  }
  error "no memory matches $pattern"
}

# logic cells that feed the data inputs of the given registers, back to registers, ports and blocks
proc input_cone {registers} {
  set cone {}
  set pending $registers
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set cell [$driver getInst]
        set master [$cell getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp|tie)} [$master getName]] || [dict exists $cone $cell]} {
          continue
        }
        dict set cone $cell 1
        lappend pending $cell
      }
    }
  }
  dict keys $cone
}

# registers of the given name patterns are kept inside the box, with the logic that feeds them if asked;
# other cells may enter it
proc keep_in_region {name box patterns {with_cone 0}} {
  set block [ord::get_db_block]
  lassign $box left bottom right top
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    error "region $name holds no register"
  }
  set logic 0
  if {$with_cone} {
    foreach inst [input_cone [$group getInsts]] {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr logic
      }
    }
  }
  puts [format "region %s: %d registers and %d logic cells in %.1f %.1f %.1f %.1f" $name $members $logic \
    $left $bottom $right $top]
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set partitions [instances_of_master cdm_voter]
set group_left [tcl::mathfunc::min {*}[lmap partition $partitions {microns [[$partition getBBox] xMin]}]]
set group_top [tcl::mathfunc::max {*}[lmap partition $partitions {microns [[$partition getBBox] yMax]}]]

# After 7.1 ns of access time at the slow corner a read path has about 1 ns left for wire and skew, so the
# registers that take a memory's read data are kept in a band of 60 um in front of its pins. Holding more of
# the matcher near the memories spread its own paths over the west strip.
set band_depth 60.0
set strip_right [expr {$group_left - $halo}]

proc keep_at_pins {name memory patterns} {
  set box [$memory getBBox]
  if {[pin_side $memory] eq "north"} {
    set bottom [expr {[microns [$box yMax]] + $::halo}]
    set top [expr {$bottom + $::band_depth}]
  } else {
    set top [expr {[microns [$box yMin]] - $::halo}]
    set bottom [expr {$top - $::band_depth}]
  }
  keep_in_region $name [list [microns [$box xMin]] $bottom $::strip_right $top] $patterns
}

keep_at_pins list_readers [memory_named *list*] {u_memories.list_capture* u_matcher.u_neighbors.entry\[*}
keep_at_pins index_low_readers [memory_named *tri_lo*] {u_memories.tri_lo_capture* u_matcher.u_probe.slot_low*}
keep_at_pins index_high_readers [memory_named *tri_hi*] {u_memories.tri_hi_capture* u_matcher.u_probe.slot_high*}
keep_at_pins crater_readers [memory_named *crater*] \
  {u_memories.crater_capture* u_matcher.u_check.entry_valid* u_matcher.u_check.entry_class*}

# The record queue and its output registers stay at the match pins with the logic that feeds them, since
# match_ready is used there unregistered; only the launch registers of the hop stay in the west.
set queue_width 600.0
keep_in_region match_queue \
  [list [expr {$core_right - $queue_width}] [expr {$group_top + $halo}] $core_right $core_top] \
  {u_match_path.entries* u_match_path.write_pointer* u_match_path.read_pointer* u_match_path.fill*
   u_match_path.match_* u_match_path.credit_return* u_match_path.record_taken*} 1

# The merger compares the twelve bins of a column in one cycle, and the vote counters add twelve strobes. Their
# logic and the registers that take the partitions' results and strobes are kept together in the south margin
# under the west partitions, so that the north pair's outputs cross the die before those registers, inside
# the port budget, and never inside the logic. Other cells stay out of a region, so the rows along the
# partitions' pins are left out of it for the buffers there.
set core_bottom [microns [$core yMin]]
set group_bottom [tcl::mathfunc::min {*}[lmap partition $partitions {microns [[$partition getBBox] yMin]}]]
set east_left [tcl::mathfunc::max {*}[lmap partition $partitions {microns [[$partition getBBox] xMin]}]]
set pin_band 30.0
keep_in_region partition_results [list $group_left $core_bottom $east_left [expr {$group_bottom - $pin_band}]] \
  {u_partition_receive.ret_* u_partition_receive.votes* u_partition_receive.drops* u_merger.* u_counters.vote_*} 1

# The match counter takes one strobe from the record queue in the northeast corner and is read through the
# register interface. Left free, its registers spread over 640 um of the south margin, and the carry of its
# increment ran back and forth along them: the first layout's worst path ran through its middle bits, whose
# smallest cells drove the long wires. It is kept with its increment in a box of 200 um just east of the
# partitions' results.
keep_in_region match_counter [list [expr {$east_left + $halo}] $core_bottom [expr {$east_left + $halo + 200.0}] \
  [expr {$group_bottom - $pin_band}]] {u_counters.match_count*} 1

# The BIST status registers take the partitions' fail bits. Placed next to those pins in the south margin,
# they sat behind copies of the BIST clock gate whose branches came 0.18 ns after the rest of the tree on the
# routed wires of the first layout. They are kept in a box of 250 um in the southwest corner, beside the
# gate and the clock's root, and their fail bits, read once after a test, have over 2 ns
# to cross.
keep_in_region bist_status [list $core_left $core_bottom [expr {$core_left + 250.0}] [expr {$core_bottom + 250.0}]] \
  {u_bist.bist_status*}

save_stage regions
