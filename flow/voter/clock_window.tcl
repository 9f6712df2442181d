# The SRAM clock branch of the partition: the clock arrivals over its SRAM clock pins and registers at the
# slow corner, and delay cells put ahead of the branch; sourced by the clock tree stage and the detailed route

# the late arrivals of the registers' and of the SRAMs' clock pins, as two lists
proc clock_pin_arrivals {} {
  set registers {}
  set memories {}
  foreach pin [all_registers -clock clk_pix -rise_clock clk_pix -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property [get_lib_cells -of_objects [get_property $pin instance]] is_memory]} {
      lappend memories $arrival
    } else {
      lappend registers $arrival
    }
  }
  list $registers $memories
}

# a delay cell of the master, named cell with its output on the net named net, put at x y between the clock
# port and the branch's head; returns the cell
proc delay_ahead_of {head master cell net x y} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk_pix] getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $cell]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set output [odb::dbNet_create $block $net]
  $output setSigType CLOCK
  [$head findITerm A] disconnect
  [$delay findITerm A] connect $port_net
  [$delay findITerm X] connect $output
  [$head findITerm A] connect $output
  return $delay
}

# the first master of the steps, pairs of master and least delay, whose least the delay reaches, or ""
proc delay_master {delay steps} {
  foreach {master least} $steps {
    if {$delay >= $least} {
      return $master
    }
  }
  return ""
}

# Spread of the pixel clock over the partition's SRAM clock pins and registers at the slow corner, printed
# and, if a file is named, written for the top's clock balancing, which adds it to each partition clock pin's
# arrival; returns the SRAMs' lead over the earliest register and the span over both
proc clock_spread {{window_file ""}} {
  lassign [clock_pin_arrivals] registers memories
  set first_register [tcl::mathfunc::min {*}$registers]
  set last_register [tcl::mathfunc::max {*}$registers]
  set first_memory [tcl::mathfunc::min {*}$memories]
  set last_memory [tcl::mathfunc::max {*}$memories]
  set span [expr {max($last_register, $last_memory) - min($first_register, $first_memory)}]
  puts [format "SRAM clock pins %.3f to %.3f ns, registers %.3f to %.3f ns: lead %.3f ns, span %.3f ns" \
    $first_memory $last_memory $first_register $last_register [expr {$first_register - $last_memory}] $span]
  if {$window_file ne ""} {
    set channel [open $window_file w]
    puts $channel "# clk_pix arrival at the slow corner from the clock port, ns: first and last SRAM clock pin, first and"
    puts $channel "# last register clock pin"
    puts $channel [format "%.3f %.3f %.3f %.3f" $first_memory $last_memory $first_register $last_register]
    close $channel
  }
  list [expr {$first_register - $last_memory}] $span
}
