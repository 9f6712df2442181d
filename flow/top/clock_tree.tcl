source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl

read_db $::env(TOP_RESULTS)/dpl.odb
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../stage_timing.tcl

set block [ord::get_db_block]
set reports $::env(TOP_RESULTS)/reports
file mkdir $reports

# The matcher's registers spread over the west strip and the north margin, and the branch below its one
# clock gate ran up to 3 ns later than the rest of the tree. Each gate is copied for every tile of 500 um
# that holds its registers, next to them, with the same clock, enable and test enable.
proc gated_registers {gate} {
  set found {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

set tile [ord::microns_to_dbu 500.0]
foreach gate [instances_of_master sg13g2_slgcp_*] {
  set tiles {}
  foreach register [gated_registers $gate] {
    lassign [$register getLocation] x y
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $register
  }
  if {[dict size $tiles] < 2} {
    continue
  }
  set copies 0
  dict for {key registers} [lrange $tiles 2 end] {
    set x 0
    set y 0
    foreach register $registers {
      lassign [$register getLocation] register_x register_y
      incr x $register_x
      incr y $register_y
    }
    set x [expr {$x / [llength $registers]}]
    set y [expr {$y / [llength $registers]}]
    set nearest [lindex $registers 0]
    set distance inf
    foreach register $registers {
      lassign [$register getLocation] register_x register_y
      set d [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$d < $distance} {
        set distance $d
        set nearest $register
      }
    }
    set name "[$gate getName]_copy[incr copies]"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach register $registers {
      foreach iterm [$register getITerms] {
        if {[$iterm getNet] eq [[$gate findITerm GCLK] getNet]} {
          $iterm connect $net
        }
      }
    }
    $copy setLocation {*}[$nearest getLocation]
    $copy setPlacementStatus PLACED
  }
  lassign [dict values [lrange $tiles 0 1]] first
  $gate setLocation {*}[[lindex $first 0] getLocation]
  puts "clock gate [$gate getName]: [llength [gated_registers $gate]] registers left, $copies copies"
}
global_connect
detailed_placement

# The pixel clock enters at the southwest corner and reaches the partitions in the east over about 4 mm.
# The tree takes each partition's own insertion from the clock tree path of its timing view, so that the
# top's registers are balanced against the partitions' registers and not against their clock pins. The skew
# bound leaves room in the 0.7 ns flat limit for the partitions' own spread and the lead of their SRAMs.
# Both clocks get their own tree, eight sinks a leaf for the kit's fanout limit.
#
# The partitions' SRAM clock pins lead their own registers by 0.36 ns, so the flat skew runs from those
# pins to the top's latest register, and the top's registers came out 0.15 to 0.2 ns after the
# partitions' registers. A latency of 0.15 ns on each partition clock pin, built by the tree and then
# removed, moves the partitions after the top's registers, which then fall inside the partitions' own
# spread.
set partition_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == cdm_voter"] -filter "name == clk_pix"]
set_clock_latency 0.15 $partition_clock_pins
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.2 -latency_as_skew
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
global_connect

# port budgets against the registers' mean arrival, now that the tree stands
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_latency -digits 3
report_clock_latency -include_internal_latency -digits 3

# setup, then hold at both corners; the hold margin covers the memories' inputs
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 0.1
repair_shift_hold 0.1
detailed_placement
check_placement -verbose
global_connect

# arrival of the registers next to the pins against the mean of all the top's registers
proc port_registers {} {
  set found {}
  foreach port [get_ports -filter "direction == input"] {
    lappend found {*}[get_fanout -from $port -endpoints_only -only_cells]
  }
  foreach port [get_ports -filter "direction == output"] {
    lappend found {*}[get_fanin -to $port -startpoints_only -only_cells]
  }
  return $found
}

proc clock_arrival {cell} {
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
  if {![llength $clock_pin]} {
    return ""
  }
  set arrival [get_property [lindex $clock_pin 0] arrival_max_rise]
  expr {$arrival eq "" || $arrival eq "INF" ? "" : $arrival}
}

estimate_parasitics -placement
set arrivals {}
set clock_of {}
foreach cell [get_cells -filter "is_sequential"] {
  set arrival [clock_arrival $cell]
  set clocks [get_property [get_pins -of_objects $cell -filter "is_clock"] clocks]
  if {$arrival ne "" && [llength $clocks] == 1} {
    set name [get_full_name $cell]
    dict set arrivals $name $arrival
    dict set clock_of $name [get_full_name $clocks]
  }
}
set ports [lsort -unique [lmap cell [port_registers] {get_full_name $cell}]]
foreach clock [lsort -unique [dict values $clock_of]] {
  set values {}
  dict for {name arrival} $arrivals {
    if {[dict get $clock_of $name] eq $clock} {
      lappend values $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst 0.0
  set worst_name ""
  foreach name $ports {
    if {![dict exists $arrivals $name] || [dict get $clock_of $name] ne $clock} {
      continue
    }
    set offset [expr {abs([dict get $arrivals $name] - $mean)}]
    if {$offset > $worst} {
      set worst $offset
      set worst_name $name
    }
  }
  puts [format "mean register arrival of %s %.3f ns over %d registers, from %.3f to %.3f" $clock $mean \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  puts [format "port registers of %s: farthest from the mean %.3f ns (%s)" $clock $worst $worst_name]
}

# partition clock pins, and their registers behind them by the clock tree path of the view
foreach partition [get_cells -filter "ref_name == cdm_voter"] {
  set pin [get_pins -of_objects $partition -filter "name == clk_pix"]
  puts [format "partition %s: clock pin at %.3f ns" [get_full_name $partition] [get_property $pin arrival_max_rise]]
}

# mean arrival by unit, to show which branches the tree could not balance
set units {}
dict for {name arrival} $arrivals {
  dict lappend units [lindex [split $name .] 0] $arrival
}
dict for {unit values} $units {
  puts [format "arrival %-24s %5d registers, mean %.3f, from %.3f to %.3f" $unit [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# timing on the tree
report_stage_timing $reports clock_tree

save_stage clock_tree
write_verilog $::env(TOP_RESULTS)/clock_tree.v
