source [file dirname [info script]]/routed.tcl

# nets whose pins a report of limit violators names (report_check_types -violators), found by the pin's
# instance and terminal, or by the port; a violator line that names no pin of the database stops the stage
proc limit_nets {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set nets {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+(-?[0-9.e+-]+\s+){3}\(VIOLATED\)} $line -> pin]} {
      if {[string match *VIOLATED* $line]} {
        error "unread violator line in $report: $line"
      }
      continue
    }
    set pin [string map {\\ {}} $pin]
    set slash [string last / $pin]
    if {$slash < 0} {
      set bterm [$block findBTerm $pin]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
      set inst [find_instance [string range $pin 0 [expr {$slash - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net eq "NULL"} {
      error "no net found for the violator $pin in $report"
    }
    dict set nets [$net getName] 1
  }
  dict keys $nets
}

# A round repairs the database of the stage before it on that database's own sign-off parasitics. The
# second round is there because the first one's reroute moves wires of untouched nets as well, which only
# a new extraction by the sign-off command shows.
set stage $::env(ECO_FIX_STAGE)
set earlier [dict get {fix {edit place scan repair route} fix2 {edit place scan repair route fix}} $stage]
open_routed_stage [lindex $earlier end]

# The last misses are repaired on the sign-off command's own parasitics of the routed ECO, one file a
# corner. It scales the kit's capacitance by 1.12 at the slow corner and 0.88 at the fast one, which the
# single extraction of the earlier stages does not, and a long new net read 0.4 ns later there.
foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(ECO_FIX_PARASITICS)/$name.spef
}
puts "timing on the sign-off parasitics, before repair"
report_stage_timing $reports ${stage}_start
set missed [limit_nets $reports/${stage}_start_limits.rpt]
puts "nets over a limit on the sign-off parasitics: [llength $missed] [lrange $missed 0 9]"

# The first round repairs the ECO's nets and any net over a limit, the second only nets over a limit:
# with the ECO's nets freed again, repair buffered some of them once more, and the router could not
# clear their reroute in the crowded northwest corner. Fill is taken out so that new buffers find room.
set before [instance_states]
remove_fillers
set free [expr {$stage eq "fix" ? [concat [touched_since $earlier] $missed] : $missed}]
set held [hold_release $free]
repair_round 0.1 0.02
legalize_changed $before
release_held $held
puts "timing on the sign-off parasitics, after repair, its own nets estimated"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set changed [touched_nets $before [instance_states]]
puts "nets changed by the fix: [llength $changed]"
# Nets that the router leaves with violations lose their wires and are routed once more, with the
# nets beside them that the violations name.
if {[llength $changed]} {
  set violations [reroute $changed $reports $stage]
  if {$violations} {
    set violations [reroute [violation_nets $reports/${stage}_drc.rpt] $reports ${stage}_again]
  }
  if {$violations} {
    error "$violations router violations left after the fix"
  }
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
set antenna_nets [check_antennas -report_file $reports/${stage}_antennas.rpt]
puts "antenna violations after the fix: $antenna_nets"
puts "wiring faults: [check_wiring]"

save_eco_stage $stage $before
