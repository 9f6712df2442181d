source [file dirname [info script]]/load.tcl

load_stage regions

set block [ord::get_db_block]
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

global_placement -timing_driven -density 0.6

# a buffer at every port; the chain ports, which the constraints hold constant, get theirs when the chains
# are stitched
buffer_ports

# flops of each clock, found by walking its net through buffers and clock gates
proc clock_flops {port} {
  set flops {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      } elseif {[regexp {^sg13g2_(s?lgcp|buf|clkbuf|inv|clkinv)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

proc flop_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# rows of 40 um, taken west to east and back again
proc serpentine {flops} {
  set band_height [ord::microns_to_dbu 40.0]
  set keyed {}
  foreach flop $flops {
    lassign [flop_location $flop] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create [ord::get_db_block] "[string map {[ _ ] {}} [$inst getName]]_scan_q"]
  }
  $q getNet
}

# a synchronizer's first stage is followed by its second, so that no chain ends on it
proc keep_synchronizers_whole {flops} {
  set second {}
  foreach flop $flops {
    if {![string match *stage1* [$flop getName]]} {
      continue
    }
    foreach iterm [[output_net $flop] getITerms] {
      set next [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [string match *stage2* [$next getName]]} {
        dict set second $flop $next
      }
    }
  }
  set followers [dict values $second]
  set ordered {}
  foreach flop $flops {
    if {$flop in $followers} {
      continue
    }
    lappend ordered $flop
    if {[dict exists $second $flop]} {
      lappend ordered [dict get $second $flop]
    }
  }
  if {[llength $ordered] != [llength $flops]} {
    error "synchronizer stages lost while ordering the chain"
  }
  return $ordered
}

# a chain starts at a buffer beside its scan_in pin, as every other input does
proc port_input {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  # plain names, since a bracket inside a name does not survive the netlist and parasitics files
  set plain [string map {[ _ ] {}} $name]
  set box [$port getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "input_$plain"]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block "${plain}_buffered"]
  [$buffer findITerm X] connect $buffered
  return $buffered
}

# The output port keeps its port buffer, whose input leaves the constant for the last flop of the chain;
# the tie cell and buffers that drove only that constant go with it.
proc drive_port {name net} {
  set port [[ord::get_db_block] findBTerm $name]
  set port_buffer "NULL"
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "NULL"} {
    error "$name has no port buffer to drive"
  }
  set input [$port_buffer findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $net
  while {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set loads 0
    set driver "NULL"
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} {
      break
    }
    set next "NULL"
    if {$driver ne "NULL"} {
      if {![regexp {^sg13g2_(tie|buf_)} [[$driver getMaster] getName]]} {
        error "$name was driven by [$driver getName], which is no constant"
      }
      set driver_input [$driver findITerm A]
      if {$driver_input ne "NULL"} {
        set next [$driver_input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old
    set old $next
  }
}

proc stitch {chain flops} {
  set previous [port_input "scan_in\[$chain\]"]
  foreach flop $flops {
    set data [$flop findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [output_net $flop]
  }
  drive_port "scan_out\[$chain\]" $previous
  puts "chain $chain: [llength $flops] flops"
}

# chains 8 and 9 through the pixel-clock flops, 10 through the bus-clock flops
set pixel_flops [keep_synchronizers_whole [serpentine [clock_flops clk_pix]]]
set bus_flops [keep_synchronizers_whole [serpentine [clock_flops clk_apb]]]
set half [expr {[llength $pixel_flops] / 2}]
if {[string match *stage1* [[lindex $pixel_flops [expr {$half - 1}]] getName]]} {
  incr half
}

# chains 0 to 7 run straight from their pins into the partitions, and take a buffer beside the pin too
for {set chain 0} {$chain < 8} {incr chain} {
  set loads [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms]
  set buffered [port_input "scan_in\[$chain\]"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
}

# Their outputs cross the die from the partitions' pins to the north edge, and a partition's port buffer
# is too weak for the first stretch, so each takes a buffer just outside the partition beside its pin.
# Repair would otherwise move that buffer away along the wire and shrink it, so it is left untouched.
foreach partition [instances_of_master cdm_voter] {
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    if {![string match scan_out* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$box yMin] > [$box yMax] - [$pin yMax]} {
      set y [expr {[$box yMax] + [ord::microns_to_dbu 10.0]}]
    } else {
      set y [expr {[$box yMin] - [ord::microns_to_dbu 15.0]}]
    }
    set plain [string map {[ _ ] {}} "[$partition getName]_[[$iterm getMTerm] getName]"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "output_$plain"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block "${plain}_buffered"]
    foreach load [$net getITerms] {
      if {[$load getInst] ne $partition} {
        $load disconnect
        $load connect $buffered
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setDoNotTouch 1
  }
}

stitch 8 [lrange $pixel_flops 0 [expr {$half - 1}]]
stitch 9 [lrange $pixel_flops $half end]
stitch 10 $bus_flops

set open 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] eq "NULL"} {
    incr open
  }
}
if {$open} {
  error "$open scan flops are on no chain"
}

# buffer trees for the synchronized resets, then slew, load and fanout, the scan enable tree included
source [file dirname [info script]]/reset_tree.tcl

# A tie cell for each pin that it holds, placed beside it. The timer takes a tie net for a constant and
# repairs no slew on it, but the sign-off checks that slew: on the fifth layout one tie-high cell, behind a
# chain of twelve buffers that the timing-driven placement had put on its net, held the reset pins of flops
# without a reset across the die and gave 2.89 ns against 2.51 ns. The buffers behind tie cells go first,
# and with a separation given the later repairs keep the tie cells apart.
set tie_buffers {}
set pending {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    lappend pending {*}[lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}}]
  }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend tie_buffers [$inst getName]
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}
puts "buffers behind tie cells: [llength $tie_buffers]"
if {[llength $tie_buffers]} {
  remove_buffers {*}$tie_buffers
}
repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1 sg13g2_tielo/L_LO

estimate_parasitics -placement
repair_design

save_stage gpl
write_verilog $::env(TOP_RESULTS)/gpl.v
