source [file dirname [info script]]/load.tcl

load_eco_stage place
set block [ord::get_db_block]
set before [instance_states]

# The top's own chains are 8 and 9 on the pixel clock and 10 on the bus clock. A chain is followed from
# its scan_in pin through buffers and hold cells to each scan data input, and ends at its scan_out buffer.
set chain_clocks {8 clk_pix 9 clk_pix 10 clk_apb}

# Repair put the scan data of some flops behind the functional fan-out of the flop before, buffers and
# inverter pairs included, so a chain is followed through buffers and inverters, counting inversions.
proc passes_scan {inst} {
  regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]
}

# scan data pins and the scan_out buffer reached from a net, each with the inversions on its way
proc scan_successors {net chain} {
  set found {}
  set pending [list $net 0]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list $iterm $inverted]
      } elseif {[passes_scan $inst]} {
        set flips [string match sg13g2_inv* [[$inst getMaster] getName]]
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          if {"scan_out\[$chain\]" in [lmap bterm [[$output getNet] getBTerms] {$bterm getName}]} {
            lappend found [list $iterm $inverted]
          } else {
            lappend pending [$output getNet] [expr {$inverted ^ $flips}]
          }
        }
      }
    }
  }
  return $found
}

# each link of a chain: the flop before (or the scan_in pin), and the input pin that the next one takes
proc chain_links {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous "scan_in\[$chain\]"
  set links {}
  while {1} {
    set next [scan_successors $net $chain]
    if {[llength $next] != 1} {
      error "chain $chain splits or breaks after [expr {[string match scan_in* $previous] ? $previous : [$previous getName]}]: [llength $next] successors"
    }
    lassign [lindex $next 0] iterm inverted
    if {$inverted} {
      error "chain $chain inverts before [[$iterm getInst] getName]"
    }
    lappend links [list $previous $iterm]
    if {[[$iterm getMTerm] getName] ne "SCD"} {
      break
    }
    set previous [$iterm getInst]
    set net [[$previous findITerm Q] getNet]
    if {[llength $links] > 100000} {
      error "chain $chain does not end"
    }
  }
  return $links
}

proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {![llength [$net getBTerms]]} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "clock of [$flop getName] has no driver"
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_of {end} {
  if {[string match scan_in* $end]} {
    return [center [[ord::get_db_block] findBTerm $end]]
  }
  center $end
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set added_flops [lmap line [read_lines $::env(ECO_CONES)/added.txt] {find_instance [lindex $line 0]}]
foreach flop $added_flops {
  [$flop findITerm SCD] disconnect
}
set chains {}
foreach {chain clock} $chain_clocks {
  dict set chains $chain [chain_links $chain]
  puts "chain $chain before: [expr {[llength [dict get $chains $chain]] - 1}] flops"
}

# Each added register goes into the link of its clock's chains whose two ends lie nearest to it, so that
# its output, which also serves its logic, takes no long scan wire, and the chains of one clock are kept
# near one length. It never follows a synchronizer's first stage, which its second stage must follow.
set added_wire 0.0
set slack [ord::microns_to_dbu 50.0]
foreach flop $added_flops {
  if {[string match *stage1* [$flop getName]]} {
    error "[$flop getName] is a synchronizer's first stage, which the chains cannot take alone"
  }
  set clock [clock_root $flop]
  set here [center $flop]
  set choices {}
  foreach {chain chain_clock} $chain_clocks {
    if {$chain_clock ne $clock} {
      continue
    }
    set best {}
    set index 0
    foreach link [dict get $chains $chain] {
      lassign $link previous iterm
      incr index
      if {![string match scan_in* $previous] && [string match *stage1* [$previous getName]]} {
        continue
      }
      set from [place_of $previous]
      set to [center [$iterm getInst]]
      set reach [expr {[distance $from $here] + [distance $here $to]}]
      if {![llength $best] || $reach < [lindex $best 0]} {
        set cost [expr {$reach - [distance $from $to]}]
        set best [list $reach $chain $previous $iterm $cost [expr {$index - 1}]]
      }
    }
    if {[llength $best]} {
      lappend choices [concat $best [llength [dict get $chains $chain]]]
    }
  }
  # of the clock's chains, the shorter takes the register where its own link is at most 50 um longer
  set best {}
  foreach choice [lsort -integer -index 0 $choices] {
    if {![llength $best]} {
      set best $choice
    } elseif {[lindex $choice 0] <= [lindex $best 0] + $slack && [lindex $choice end] < [lindex $best end]} {
      set best $choice
    }
  }
  if {![llength $best]} {
    error "no chain runs on the clock $clock of [$flop getName]"
  }
  lassign $best reach chain previous iterm cost index
  set net [$iterm getNet]
  [$flop findITerm SCD] connect $net
  $iterm disconnect
  $iterm connect [[$flop findITerm Q] getNet]
  dict set chains $chain [lreplace [dict get $chains $chain] $index $index \
    [list $previous [$flop findITerm SCD]] [list $flop $iterm]]
  set after [expr {[string match scan_in* $previous] ? $previous : [$previous getName]}]
  puts [format "chain %d takes %s after %s, links of %.1f um, %.1f um more wire" $chain [$flop getName] $after \
    [microns $reach] [microns $cost]]
  set added_wire [expr {$added_wire + [microns $cost]}]
}
puts [format "chain wire added: %.1f um" $added_wire]

# every chain is followed again to its end, and every scan flop must be on one
set on_chains 0
foreach {chain clock} $chain_clocks {
  set links [chain_links $chain]
  set flops [expr {[llength $links] - 1}]
  incr on_chains $flops
  set last [lindex $links end 0]
  if {![string match scan_in* $last] && [string match *stage1* [$last getName]]} {
    error "chain $chain ends on a synchronizer's first stage"
  }
  foreach link [lrange $links 1 end] {
    set inst [lindex $link 0]
    if {[clock_root $inst] ne $clock} {
      error "chain $chain holds [$inst getName] of another clock"
    }
  }
  puts "chain $chain after: $flops flops"
}
set open 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] eq "NULL"} {
    incr open
  }
}
if {$open} {
  error "$open scan flops are on no chain"
}

save_eco_stage scan $before
write_verilog $::eco_results/scan.v
