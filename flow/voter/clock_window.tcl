# Spread of the pixel clock over the partition's SRAM clock pins and registers at the slow corner, printed
# and, if a file is named, written for the top's clock balancing, which adds it to each partition clock pin's
# arrival; returns the SRAMs' lead over the earliest register and the span over both
proc clock_spread {{window_file ""}} {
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
