# both levels flat, or one level alone from its final database
set verdicts {}
if {[info exists ::env(FLAT_TOP)]} {
  source scripts/flat_timing.tcl
  set results [open $::env(FLAT_RESULTS)]
  set verdicts [split [string trim [read $results]] \n]
  close $results
} else {
  set inputs [concat $::env(TIMING_LIBS) [list $::env(TIMING_DB) $::env(TIMING_SPEF) $::env(TIMING_SDC)]]
  set missing [lmap file $inputs {if {[file exists $file]} continue; set file}]
  if {[llength $missing]} {
    error "missing inputs: $missing"
  }
  foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
  }
  read_db $::env(TIMING_DB)
  read_spef $::env(TIMING_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
}

# the flat script sets names of its own, so these are set after it
set reports $::env(TIMING_REPORTS)
set stem $::env(TIMING_STEM)
set clock $::env(TIMING_CLOCK)
file mkdir $reports

# worst paths of each group, limit violators and the clock's latency report
source flow/stage_timing.tcl
report_stage_timing $reports $stem
if {[file size $reports/${stem}_limits.rpt] == 0} {
  set limits [open $reports/${stem}_limits.rpt w]
  puts $limits "no slew, capacitance or fanout violators"
  close $limits
}
report_clock_skew -clock $clock -digits 3 > $reports/$stem.skew.rpt
report_clock_latency -clock $clock -include_internal_latency -digits 3 >> $reports/$stem.skew.rpt

# summary, written last, so that a session that stops leaves none
set lines [list "$::env(TIMING_SCOPE), mode $::env(TIMING_MODE), corner $::env(TIMING_CORNER)"]
foreach {side check} {max setup min hold} {
  lappend lines [format "%s: worst slack %.3f ns, total negative slack %.3f ns, %d violating endpoints" $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side]]
}
lappend lines [format "max slew: worst slack %.3f ns, %d violations" \
  [sta::max_slew_check_slack] [sta::max_slew_violation_count]]
lappend lines [format "max capacitance: worst slack %.4f pF, %d violations" \
  [sta::max_capacitance_check_slack] [sta::max_capacitance_violation_count]]
lappend lines [format "max fanout: worst slack %.0f, %d violations" \
  [sta::max_fanout_check_slack] [sta::max_fanout_violation_count]]

# The flat script gives the clock's insertion delay and skew itself. A level alone gets them here, by the
# same late arrivals, without a verdict, since the limits hold for the flat design. A hardened partition's
# clock pin is left out, because its arrival there leaves out the partition's own tree.
if {![llength $verdicts]} {
  set arrivals [lsort -real -index 0 [lmap pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set instance [get_property $pin instance]
    set master [[sta::sta_to_db_inst $instance] getMaster]
    if {[$master isBlock] && ![get_property [get_lib_cells -of_objects $instance] is_memory]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival in {"" INF -INF}} continue
    list $arrival [get_full_name $pin]
  }]]
  if {![llength $arrivals]} {
    error "no register of $clock has a clock arrival"
  }
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  lappend lines [format "%s insertion delay %.3f ns at %s, skew %.3f ns from %s, over %d register and memory clock pins" \
    $clock $latest $latest_pin [expr {$latest - $earliest}] $earliest_pin [llength $arrivals]]
}

set summary [open $reports/$stem.txt.part w]
puts $summary [join [concat $lines $verdicts] \n]
close $summary
file rename -force $reports/$stem.txt.part $reports/$stem.txt
