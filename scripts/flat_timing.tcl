# flat timing of the top with every partition instance in it, one mode and one corner a session
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partition $::env(FLAT_PARTITION)
set results $::env(FLAT_RESULTS)

# a missing input stops the run
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) \
  [list $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_SPEF)]]
foreach file $inputs {
  if {![file exists $file]} {
    error "missing input $file"
  }
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# parasitics of the top, then of each partition instance under its own path
set instances [get_cells * -filter "ref_name == $partition"]
if {![llength $instances]} {
  error "no instance of $partition in $::env(FLAT_TOP)"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  read_spef -path [get_full_name $instance] $::env(FLAT_PARTITION_SPEF)
}

# the constraints read as after the clock tree, with clocks propagated
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

file mkdir [file dirname $results]
set summary [open $results w]
proc verdict {ok text} {
  set line [format "%s: %s" [expr {$ok ? "pass" : "FAIL"}] $text]
  puts $line
  puts $::summary $line
}

# setup at the slow corner, hold at every corner
set reports [file rootname $results]
foreach {side check} {max setup min hold} {
  if {$check ni $::env(FLAT_CHECKS)} {
    continue
  }
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -digits 3 > $reports.$check.rpt
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  verdict [expr {$worst >= 0}] [format "%s %s %s: worst slack %.3f ns, total negative %.3f ns" \
    $check $mode $corner [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

# insertion delay and skew of the clock over all registers and memory clock pins, by late arrival
if {[info exists ::env(FLAT_CLOCK)]} {
  set clock $::env(FLAT_CLOCK)
  set arrivals {}
  set macro_pins 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
    if {[get_property [get_lib_cells -of_objects [get_property $pin instance]] is_memory]} {
      incr macro_pins
    }
  }
  if {![llength $arrivals]} {
    error "no register of $clock has a clock arrival"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set limit_latency $::env(FLAT_MAX_LATENCY)
  set limit_skew $::env(FLAT_MAX_SKEW)
  puts $summary "$clock over [llength $arrivals] clock pins, $macro_pins of them on memories"
  verdict [expr {$latest <= $limit_latency}] [format "%s insertion delay %.3f ns at %s, %s %s (limit %.1f ns)" \
    $clock $latest $latest_pin $mode $corner $limit_latency]
  verdict [expr {$latest - $earliest <= $limit_skew}] [format "%s skew %.3f ns from %s to %s, %s %s (limit %.1f ns)" \
    $clock [expr {$latest - $earliest}] $earliest_pin $latest_pin $mode $corner $limit_skew]
  report_clock_skew -clock $clock -digits 3 > $reports.skew.rpt
  report_clock_latency -clock $clock -digits 3 >> $reports.skew.rpt
  # every clock pin's late arrival, earliest first, for the spread behind the skew
  set channel [open $reports.arrivals w]
  foreach entry $arrivals {
    puts $channel [format "%.3f %s" {*}$entry]
  }
  close $channel
}

close $summary
