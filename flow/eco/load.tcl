source [file dirname [info script]]/../top/load.tcl

set eco_results $::env(ECO_RESULTS)

proc load_eco_stage {name} {
  read_db $::eco_results/$name.odb
}

# every stage leaves the nets that it touched beside its database, for the reroute
proc save_eco_stage {name before {cells_before ""}} {
  write_db $::eco_results/$name.odb
  write_def $::eco_results/$name.def
  set after [instance_states]
  set touched [touched_nets $before $after]
  if {$cells_before eq ""} {
    set cells_before $before
  }
  set channel [open $::eco_results/$name.cells w]
  dict for {cell state} $after {
    if {![dict exists $cells_before $cell] && ![string match sg13g2_fill* [lindex $state 0]]} {
      puts $channel $cell
    }
  }
  close $channel
  set channel [open $::eco_results/$name.touched w]
  foreach net [lsort $touched] {
    puts $channel $net
  }
  close $channel
  puts "nets touched: [llength $touched]"
}

# database names escape the brackets of bus bits
proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# master, place and nets of every instance, to find what a stage changed
proc instance_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# A cell that moved or changed its master touches all its nets; otherwise only pins that changed net count.
proc touched_nets {before after} {
  set touched {}
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      foreach {pin net} [lindex $state 3] {
        dict set touched $net 1
      }
      continue
    }
    set old [dict get $before $name]
    if {$old eq $state} {
      continue
    }
    if {[lrange $old 0 2] ne [lrange $state 0 2]} {
      foreach {pin net} [concat [lindex $old 3] [lindex $state 3]] {
        dict set touched $net 1
      }
      continue
    }
    set old_pins [lindex $old 3]
    set new_pins [lindex $state 3]
    foreach {pin net} $new_pins {
      if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
        dict set touched $net 1
      }
    }
    foreach {pin net} $old_pins {
      if {![dict exists $new_pins $pin] || [dict get $new_pins $pin] ne $net} {
        dict set touched $net 1
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      foreach {pin net} [lindex $state 3] {
        dict set touched $net 1
      }
    }
  }
  set block [ord::get_db_block]
  lmap net [dict keys $touched] {
    if {[$block findNet $net] eq "NULL"} {
      continue
    }
    set net
  }
}

proc is_diode {inst} {
  string match sg13g2_antenna* [[$inst getMaster] getName]
}

# cells that a dead net may take with it: logic, buffers, ties and clock buffers, never registers or blocks
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  expr {![regexp {^sg13g2_(s?df|dl[lh]|s?lgcp|sighold)} [$master getName]]}
}

# Gates whose outputs drive nothing but diodes are removed with their nets, and the nets that fed them are
# looked at again, until no dead gate is left.
proc sweep_dead {nets} {
  set removed 0
  set pending $nets
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[catch {$net getName}] || [llength [$net getBTerms]] || [$net isSpecial]} {
      continue
    }
    set drivers {}
    set live 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        lappend drivers $inst
      } elseif {![is_diode $inst]} {
        set live 1
      }
    }
    if {$live || [llength $drivers] != 1 || ![sweepable [lindex $drivers 0]]} {
      continue
    }
    set driver [lindex $drivers 0]
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[is_diode [$iterm getInst]]} {
        odb::dbInst_destroy [$iterm getInst]
        incr removed
      }
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    lappend pending {*}$inputs
  }
  return $removed
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  lmap line $lines {
    if {$line eq ""} {
      continue
    }
    set line
  }
}

proc new_instances {} {
  read_lines $::eco_results/edit.cells
}
