set previous_stage detailed_route
source [file dirname [info script]]/routed_stage.tcl
source [file dirname [info script]]/routed_edits.tcl
source [file dirname [info script]]/../corner_parasitics.tcl
source [file dirname [info script]]/../../tools/routed_repair.tcl

# The pixel clock's tree balanced on the extracted wires at the slow corner, by delay cells ahead of the
# branches that come early
#
# Clock across the levels (Twelve-bin derivative in the architecture) gives the flat skew of 0.7 ns as: a
# partition's own span of at most 0.30 ns from its first SRAM to its last register, the four partition clock
# pins within 0.05 ns of each other, and the top's own registers and SRAMs within the partitions' window
# widened by 0.1 ns at each end. The tree builder balances on estimated wires, and on the first layout the
# routed arrivals of the top's registers spread over 0.94 ns and the partition clock pins over 0.27 ns. Here
# the tree is read on the routed wires: each partition clock pin stands for the partition's window, its
# arrival plus the first SRAM and the last register that the partition's final stage measured, and each
# branch is a cell of the tree with the sinks below it. Delay cells go ahead of the highest branch that feeds
# an early partition pin alone, until the pins meet the latest, and then ahead of the highest branches whose
# sinks all come before the window, so that the whole clock falls within the window's width of its latest
# sink.
set route_args {-no_timing -bottom_routing_layer Metal2 -top_routing_layer TopMetal1}
set lefs [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(TOP_MACRO_LEFS)]
set rules $::env(TOP_RCX_RULES)
take_cut_resistances $::env(TECH_LEF)

# aims: the width that the clock may span over every sink, partition windows included, the spread of the
# partition clock pins, and the largest trim left undone
set window_width 0.5
set pin_spread 0.03
set tolerance 0.03

set channel [open $::env(TOP_PARTITION_CLOCK_WINDOW)]
set window [lindex [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*(#|$)}] 0]
close $channel
lassign $window partition_first_memory partition_last_memory partition_first_register partition_last_register
puts "partition clock window from its clock pin: SRAMs $partition_first_memory to $partition_last_memory ns,\
  registers $partition_first_register to $partition_last_register ns"
set partition_early [expr {min($partition_first_memory, $partition_first_register)}]
set partition_late [expr {max($partition_last_memory, $partition_last_register)}]

# Delay cells with their delay at the slow corner for a light load and a sharp input, largest first. Each
# round plans 85% of what a branch lacks beyond 0.2 ns, and scales these delays by what the cells of the round before
# gave on the extracted wires, so that a branch comes in from below: a delay cannot be taken back.
set delay_scale 1.0
set damping 0.85
set delay_cells {
  sg13g2_dlygate4sd3_1 0.60
  sg13g2_dlygate4sd2_1 0.36
  sg13g2_dlygate4sd1_1 0.25
  sg13g2_buf_1 0.12
}

# sinks by full name: register and memory clock pins, and partition clock pins
set clock_pins [dict create]
foreach pin [all_registers -clock clk_pix -rise_clock clk_pix -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
set partition_clock_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == cdm_voter"] -filter "name == clk_pix"] {
  dict set partition_clock_pins [get_full_name $pin] $pin
}

# A branch: the input pin that the tree drives and the sinks below it, as a dict of pin (the pin's full
# name), iterm, partition (1 for a partition clock pin), at (a sink's arrival), early and late (the first and
# last arrival below it) and children. The tree passes buffers, inverters, delay cells and clock gates.
proc arrival {name} {
  set pin [expr {[dict exists $::clock_pins $name] ? [dict get $::clock_pins $name] : [dict get $::partition_clock_pins $name]}]
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF"} {
    error "no clock arrival at $name"
  }
  return $value
}

proc branch {iterm} {
  set inst [$iterm getInst]
  set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {[dict exists $::partition_clock_pins $name]} {
    set at [arrival $name]
    return [dict create pin $name iterm $iterm partition 1 at $at \
      early [expr {$at + $::partition_early}] late [expr {$at + $::partition_late}] children {}]
  }
  if {[dict exists $::clock_pins $name]} {
    set at [arrival $name]
    return [dict create pin $name iterm $iterm partition 0 at $at early $at late $at children {}]
  }
  if {![regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} [[$inst getMaster] getName]]} {
    puts "clock reaches $name, which is no sink and no cell of the tree"
    return ""
  }
  set children {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] && [[$output getMTerm] getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {$load ne $output && [[$load getMTerm] getIoType] eq "INPUT"} {
        set child [branch $load]
        if {$child ne ""} {
          lappend children $child
        }
      }
    }
  }
  if {![llength $children]} {
    return ""
  }
  set early [tcl::mathfunc::min {*}[lmap child $children {dict get $child early}]]
  set late [tcl::mathfunc::max {*}[lmap child $children {dict get $child late}]]
  dict create pin $name iterm $iterm partition 0 at "" early $early late $late children $children
}

proc clock_branches {} {
  set branches {}
  foreach load [[[[ord::get_db_block] findBTerm clk_pix] getNet] getITerms] {
    set child [branch $load]
    if {$child ne ""} {
      lappend branches $child
    }
  }
  return $branches
}

proc partition_pins {branches} {
  set found {}
  foreach child $branches {
    if {[dict get $child partition]} {
      lappend found $child
    }
    lappend found {*}[partition_pins [dict get $child children]]
  }
  return $found
}

# arrivals by group: partition windows, the top's registers and its SRAMs
proc report_groups {branches} {
  set partition_early {}
  set partition_late {}
  foreach pin [partition_pins $branches] {
    puts [format "partition clock pin %-22s %.3f ns, window %.3f to %.3f ns" [dict get $pin pin] [dict get $pin at] \
      [dict get $pin early] [dict get $pin late]]
    lappend partition_early [dict get $pin early]
    lappend partition_late [dict get $pin late]
  }
  set registers {}
  set memories {}
  set latest {}
  dict for {name pin} $::clock_pins {
    if {[dict exists $::partition_clock_pins $name]} {
      continue
    }
    set at [get_property $pin arrival_max_rise]
    lappend latest [list $at $name]
    if {[get_property [get_lib_cells -of_objects [get_property $pin instance]] is_memory]} {
      lappend memories $at
    } else {
      lappend registers $at
    }
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $latest] 0 4] {
    puts [format "  late sink %.3f ns %s" {*}$entry]
  }
  set early [tcl::mathfunc::min {*}$partition_early {*}$registers {*}$memories]
  set late [tcl::mathfunc::max {*}$partition_late {*}$registers {*}$memories]
  puts [format "clock groups: partitions %.3f to %.3f ns, top registers %.3f to %.3f ns, top SRAMs %.3f to %.3f ns;\
    span %.3f ns" [tcl::mathfunc::min {*}$partition_early] [tcl::mathfunc::max {*}$partition_late] \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] [tcl::mathfunc::min {*}$memories] \
    [tcl::mathfunc::max {*}$memories] [expr {$late - $early}]]
  list $early $late
}

# delay cells for a delay, largest first
proc delay_chain {delay} {
  set chain {}
  foreach {master nominal} $::delay_cells {
    set value [expr {$nominal * $::delay_scale}]
    while {$delay >= $value - 0.04} {
      lappend chain $master
      set delay [expr {$delay - $value}]
    }
  }
  # a remainder of more than half the smallest cell's delay takes one more
  if {$delay > 0.55 * $value} {
    lappend chain $master
  }
  return $chain
}

# the share of a lack that a round plans: all of a small one, which no cell could split
proc planned_share {short} {
  expr {$short > 0.2 ? $short * $::damping : $short}
}

# the chain put ahead of a branch's input pin, next to it; returns the nets it made
proc insert_delay {branch delay round} {
  set block [ord::get_db_block]
  set iterm [dict get $branch iterm]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set made [list $net]
  set upstream $net
  $iterm disconnect
  set index 0
  foreach master [delay_chain $delay] {
    set name "clktrim_${round}_[incr ::trim_cells]"
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    place_near $cell $x $y
    [$cell findITerm A] connect $upstream
    set upstream [odb::dbNet_create $block "${name}_clock"]
    $upstream setSigType CLOCK
    [$cell findITerm X] connect $upstream
    lappend made $upstream
  }
  $iterm connect $upstream
  puts [format "  %.3f ns ahead of %s: %s" $delay [dict get $branch pin] [delay_chain $delay]]
  return $made
}

# the sinks below a branch
proc branch_sinks {branch} {
  if {![llength [dict get $branch children]]} {
    return [list $branch]
  }
  set sinks {}
  foreach child [dict get $branch children] {
    lappend sinks {*}[branch_sinks $child]
  }
  return $sinks
}

# for each partition clock pin, the highest branch with that pin as its only sink, and the pin
proc partition_heads {branches} {
  set heads {}
  foreach child $branches {
    set sinks [branch_sinks $child]
    if {[llength $sinks] == 1 && [dict get [lindex $sinks 0] partition]} {
      lappend heads $child [lindex $sinks 0]
    } elseif {[llength [dict get $child children]]} {
      lappend heads {*}[partition_heads [dict get $child children]]
    }
  }
  return $heads
}

# The delay that each branch gets, top down: an early partition pin is brought towards the latest pin by a
# delay ahead of the highest branch that feeds it alone; then a branch whose sinks all come before the
# window gets what brings its first sink in, if its last stays inside. Each plans a share of what it lacks.
proc plan_pins {branches latest_pin} {
  set plan {}
  foreach {head pin} [partition_heads $branches] {
    set short [expr {$latest_pin - [dict get $pin at]}]
    if {$short > $::pin_spread} {
      lappend plan $head [planned_share $short] $pin
    }
  }
  return $plan
}

# first and last arrival below a branch with the planned delays of the partition pins
proc shifted_bounds {branch shifts} {
  if {![llength [dict get $branch children]]} {
    set shift [expr {[dict exists $shifts [dict get $branch pin]] ? [dict get $shifts [dict get $branch pin]] : 0.0}]
    return [list [expr {[dict get $branch early] + $shift}] [expr {[dict get $branch late] + $shift}]]
  }
  set early {}
  set late {}
  foreach child [dict get $branch children] {
    lassign [shifted_bounds $child $shifts] child_early child_late
    lappend early $child_early
    lappend late $child_late
  }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

proc plan_window {branches shifts low high} {
  set plan {}
  foreach child $branches {
    set shifted 0
    foreach sink [branch_sinks $child] {
      if {[dict exists $shifts [dict get $sink pin]]} {
        set shifted 1
      }
    }
    if {$shifted && [llength [branch_sinks $child]] == 1} {
      continue
    }
    lassign [shifted_bounds $child $shifts] early late
    if {$early >= $low - $::tolerance} {
      continue
    }
    set needed [expr {$low + 0.02 - $early}]
    if {$late + $needed <= $high && ![dict get $child partition]} {
      lappend plan $child [planned_share $needed]
    } else {
      lappend plan {*}[plan_window [dict get $child children] $shifts $low $high]
    }
  }
  return $plan
}

# every branch of the tree by its input pin
proc branch_index {branches {index {}}} {
  foreach child $branches {
    dict set index [dict get $child pin] $child
    set index [branch_index [dict get $child children] $index]
  }
  return $index
}

set ::trim_cells 0
set round 0
set planned {}
while {1} {
  read_corner_parasitics $::env(TOP_RESULTS) clock_trim_$round $lefs $rules {slow typ fast}
  set branches [clock_branches]
  lassign [report_groups $branches] early late
  if {[llength $planned]} {
    set index [branch_index $branches]
    set ratios {}
    foreach {pin before nominal} $planned {
      if {[dict exists $index $pin] && $nominal > 0} {
        lappend ratios [expr {([dict get $index $pin early] - $before) / $nominal}]
      }
    }
    if {[llength $ratios]} {
      set ratios [lsort -real $ratios]
      set delay_scale [expr {$delay_scale * [lindex $ratios [expr {[llength $ratios] / 2}]]}]
      puts [format "delay cells gave %.2f to %.2f times their planned delay, median %.2f; scale now %.2f" \
        [lindex $ratios 0] [lindex $ratios end] [lindex $ratios [expr {[llength $ratios] / 2}]] $delay_scale]
    }
  }
  set pins [partition_pins $branches]
  set latest_pin [tcl::mathfunc::max {*}[lmap pin $pins {dict get $pin at}]]
  set plan {}
  set shifts [dict create]
  set high $late
  foreach {head delay pin} [plan_pins $branches $latest_pin] {
    lappend plan $head $delay
    dict set shifts [dict get $pin pin] $delay
    set high [expr {max($high, [dict get $pin late] + $delay)}]
  }
  set low [expr {$high - $window_width}]
  lappend plan {*}[plan_window $branches $shifts $low $high]
  puts [format "round %d: clock span %.3f ns, partition pins %.3f ns apart, %d branches to delay" $round \
    [expr {$late - $early}] [expr {$latest_pin - [tcl::mathfunc::min {*}[lmap pin $pins {dict get $pin at}]]}] \
    [expr {[llength $plan] / 2}]]
  set buildable 0
  foreach {branch delay} $plan {
    incr buildable [llength [delay_chain $delay]]
  }
  if {!$buildable || $round == 4} {
    break
  }
  incr round
  global_route -start_incremental -allow_congestion
  set snapshot [placement_snapshot]
  row_occupancy
  set nets {}
  set planned {}
  foreach {branch delay} $plan {
    set chain [delay_chain $delay]
    if {[llength $chain]} {
      set nominal 0.0
      foreach master $chain {
        set nominal [expr {$nominal + [dict get $::delay_cells $master] * $delay_scale}]
      }
      lappend planned [dict get $branch pin] [lindex [shifted_bounds $branch {}] 0] $nominal
      lappend nets {*}[insert_delay $branch $delay $round]
    }
  }
  global_connect
  detailed_placement
  puts "nets routed again: [route_changed_nets $snapshot $route_args $nets]"
}

# Clock pins over the sign-off's slew of 150 ps at the typical corner, with 10 ps in hand, get a larger leaf
# driver. On the sixth layout three flops of the match queue lay 300 um from a buf_2 leaf buffer that the
# legalizer had kept outside the queue's region.
set_max_transition 0.14 -clock_path [get_clocks clk_pix]
report_check_types -max_slew -corner typ -violators > $reports/clock_trim_clock_slews.rpt
set_max_transition 10.0 -clock_path [get_clocks clk_pix]
set channel [open $reports/clock_trim_clock_slews.rpt]
set leaf_drivers {}
foreach line [split [read $channel] \n] {
  if {![regexp {^(\S+/\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+} $line -> name]} {
    continue
  }
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_full_name [get_property $driver instance]]
    if {[regexp {^sg13g2_buf_(1|2|4)$} [get_property [get_property $driver instance] ref_name]] && $cell ni $leaf_drivers} {
      lappend leaf_drivers $cell
    }
  }
}
close $channel
if {[llength $leaf_drivers]} {
  set snapshot [placement_snapshot]
  global_route -start_incremental -allow_congestion
  foreach name $leaf_drivers {
    set inst [[ord::get_db_block] findInst $name]
    regexp {_(\d+)$} [[$inst getMaster] getName] -> size
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_[expr {$size * 2}]]
  }
  detailed_placement
  puts "leaf drivers of clock pins over 0.14 ns of slew at the typical corner upsized: [llength $leaf_drivers],\
    nets routed again: [route_changed_nets $snapshot $route_args]"
}

set violations [mend_routes]
puts "router violations: $violations"
set antenna_nets [check_antennas -report_file $reports/clock_trim_antennas.rpt]
puts "antenna violations: $antenna_nets"

save_stage clock_trim
write_verilog $::env(TOP_RESULTS)/clock_trim.v

# the clock and timing as the sign-off will read them; the flat check reads these parasitics too
read_corner_parasitics $::env(TOP_RESULTS) clock_trim $lefs $rules {slow typ fast}
report_groups [clock_branches]
report_stage_timing $reports clock_trim
