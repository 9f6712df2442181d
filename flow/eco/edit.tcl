source [file dirname [info script]]/load.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
set cones $::env(ECO_CONES)

# the release's fill goes first, so that the new cells find room and the dead ones leave it
remove_fillers
set before [instance_states]
set cells_before [llength [$block getInsts]]
set library [[ord::get_db] findLib sg13g2_stdcell]

# net of a cone leaf in the layout, or a net of the release that is reused; an input port is read behind
# its port buffer
set constants 0
proc leaf_net {text} {
  set block [ord::get_db_block]
  lassign [split [string range $text 5 end] :] kind name pin
  if {$kind in {register block gate}} {
    set inst [find_instance $name]
    if {$inst eq "NULL"} {
      error "leaf $name is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "eco_[string map {[ _ ] _ . _ $ _} $name]_[string tolower $pin]"]
      $iterm connect $net
    }
    return $net
  }
  if {$kind eq "net"} {
    set net [find_net $name]
    if {$net eq "NULL"} {
      error "net $name of the release is not in the layout"
    }
    return $net
  }
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![is_diode [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[lindex $loads 0] getInst] getMaster] getName]]} {
      foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
    return $net
  }
  if {$kind eq "constant"} {
    set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_tie_[incr ::constants]"]
    set net [odb::dbNet_create $block "eco_tie_net_$::constants"]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend ::new_cells [$tie getName]
    return $net
  }
  error "leaf $text cannot be found in the layout"
}

proc cone_net {text} {
  if {[string match leaf:* $text]} {
    return [leaf_net $text]
  }
  set block [ord::get_db_block]
  set net [$block findNet $text]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $text]
  }
  return $net
}

set new_cells {}

# Added registers are made as the scan flop that the layout uses for their master, on their neighbour's
# clock, reset and scan enable. Their scan data input shares the neighbour's until the chains take them in,
# since the equivalence check refuses an open input. Their names escape the brackets of bus bits as the
# layout's own register names do, or the netlist and parasitics written from it name them differently.
set added 0
foreach line [read_lines $cones/added.txt] {
  lassign $line name master neighbour
  set twin [$library findMaster [regsub {^sg13g2_} $master sg13g2_s]]
  set flop [odb::dbInst_create $block $twin [string map {[ \\[ ] \\]} $name]]
  set next_to [find_instance $neighbour]
  foreach pin {CLK RESET_B SCE SCD} {
    [$flop findITerm $pin] connect [[$next_to findITerm $pin] getNet]
  }
  $flop setLocation {*}[$next_to getLocation]
  set q_net [odb::dbNet_create $block "eco_[string map {[ _ ] _ . _ $ _} $name]_q"]
  [$flop findITerm Q] connect $q_net
  lappend new_cells $name
  incr added
}
puts "registers added: $added"

# cells of the new cones, with leaves on the layout's nets
foreach line [read_lines $cones/cells.txt] {
  set connections [lassign $line name master]
  set cell [odb::dbInst_create $block [$library findMaster $master] $name]
  foreach {pin net} $connections {
    [$cell findITerm $pin] connect [cone_net $net]
  }
  lappend new_cells $name
}
puts "cone cells created: [llength [read_lines $cones/cells.txt]]"

# data inputs of the added registers
foreach line [read_lines $cones/added.txt] {
  lassign $line name master neighbour pin net
  [[find_instance $name] findITerm $pin] connect [cone_net $net]
}

# changed endpoints take the new cones; a clock gate's copies follow it
set old_nets {}
set reconnected 0
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  $iterm disconnect
  $iterm connect $net
  if {$old ne "NULL"} {
    lappend ::old_nets $old
  }
  incr ::reconnected
}

foreach line [read_lines $cones/changed.txt] {
  lassign $line kind name
  switch $kind {
    register - block - gate {
      lassign $line kind name pin target
      set net [cone_net $target]
      set inst [find_instance $name]
      set original [[$inst findITerm $pin] getNet]
      reconnect [$inst findITerm $pin] $net
      if {$kind eq "gate"} {
        foreach copy [$block getInsts] {
          if {[string match "${name}_copy*" [$copy getName]] && [[$copy findITerm $pin] getNet] eq $original} {
            reconnect [$copy findITerm $pin] $net
          }
        }
      }
      if {$kind eq "block"} {
        # the diodes that stand for the partition's gates move with its pin
        foreach iterm [$original getITerms] {
          set diode [$iterm getInst]
          if {[is_diode $diode] && [string match "antenna_${name}_*" [$diode getName]]} {
            $iterm disconnect
            $iterm connect $net
          }
        }
      }
    }
    port {
      lassign $line kind name target
      set net [cone_net $target]
      set port_net [[$block findBTerm $name] getNet]
      set driver "NULL"
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
        reconnect [$driver findITerm A] $net
      } else {
        error "output $name has no port buffer to take the new cone"
      }
    }
  }
}
puts "endpoints reconnected: $reconnected"

set swept [sweep_dead $old_nets]
puts "dead cells removed: $swept"

# removed registers leave their chain: what their output still drives is scan, and goes to their scan input
proc scan_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_diode [$iterm getInst]]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          if {[llength [[$output getNet] getBTerms]]} {
            continue
          }
          if {![scan_only [$output getNet]]} {
            return 0
          }
        }
      }
      continue
    }
    return 0
  }
  return 1
}

# Removed registers are cut from their inputs first, since some feed their own inputs or each other, and
# what they then drive must be scan alone.
set removed_flops {}
set removed_inputs {}
foreach name [read_lines $cones/removed.txt] {
  set flop [find_instance $name]
  if {$flop eq "NULL"} {
    error "removed register $name is not in the layout"
  }
  foreach iterm [$flop getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "SCD"
        && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend removed_inputs [$iterm getNet]
      $iterm disconnect
    }
  }
  lappend removed_flops $flop
}
set swept_after [sweep_dead $removed_inputs]

foreach flop $removed_flops {
  set q_net [[$flop findITerm Q] getNet]
  set scan_net [[$flop findITerm SCD] getNet]
  if {$q_net ne "NULL"} {
    if {![scan_only $q_net]} {
      error "removed register [$flop getName] still drives logic"
    }
    foreach iterm [$q_net getITerms] {
      if {[$iterm getInst] ne $flop && ![is_diode [$iterm getInst]]} {
        $iterm disconnect
        $iterm connect $scan_net
      }
    }
  }
  odb::dbInst_destroy $flop
  if {$q_net ne "NULL"} {
    foreach iterm [$q_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $q_net
  }
}
puts "registers removed: [llength $removed_flops]"
puts "dead cells removed behind them: $swept_after"

set cells_after [llength [$block getInsts]]
puts "cells added: [llength $new_cells], cells removed: [expr {$cells_before + [llength $new_cells] - $cells_after}]"
save_eco_stage edit $before
write_verilog $::eco_results/edit.v
