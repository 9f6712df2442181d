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
# One tree over the top's registers and the partitions balanced the top's registers against the partitions'
# own insertion of about 1.5 ns by up to 20 levels of cells, many of them small, and on the routed wires
# these branches came 0.4 to 1.3 ns later than the tree's estimate: the top's registers spread over up to
# 1.6 ns. The partition clock pins therefore leave the tree, which is built over the top's registers, SRAMs
# and clock gates alone, eight sinks a leaf for the kit's fanout limit. The partitions then get a tree of
# their own from a root at the clock port, built on that root's net alone, which leaves the first tree as it
# stands. On estimated wires this put the partition clock pins at 1.53 to 1.57 ns and the top's registers
# at 2.68 to 2.84 ns, so that the partitions' registers, 1.46 to 1.59 ns behind their pins, come with the
# top's. The clock trim after routing delays whichever comes early, on the extracted wires.
source [file dirname [info script]]/routed_edits.tcl
set partition_pins {}
foreach partition [instances_of_master cdm_voter] {
  set iterm [$partition findITerm clk_pix]
  lappend partition_pins $iterm
  $iterm disconnect
}
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15

set micron [$block getDbUnitsPerMicron]
set port [$block findBTerm clk_pix]
set port_box [$port getBBox]
row_occupancy
proc clock_driver {name x y input output} {
  set driver [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_16] $name]
  place_near $driver $x $y
  [$driver findITerm A] connect $input
  [$driver findITerm X] connect $output
  return $driver
}
set branch [odb::dbNet_create $block clk_partitions]
$branch setSigType CLOCK
clock_driver clkroot_partitions [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
  [expr {([$port_box yMin] + [$port_box yMax]) / 2}] [$port getNet] $branch
foreach iterm $partition_pins {
  $iterm connect $branch
}
global_connect
detailed_placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.05 -clk_nets clk_partitions
detailed_placement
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
