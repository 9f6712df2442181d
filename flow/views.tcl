set cell $::env(VIEW_CELL)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# one corner a session, or every view gets the slow corner's clock-to-output
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# the level's constraints without the drivers of its inputs, which would be counted into every arc
set source [open $::env(VIEW_SDC)]
set kept [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set sdc $views/${cell}_$corner.sdc
set sink [open $sdc w]
puts $sink [join $kept \n]
close $sink

# A routed database is extracted as the sign-off extracts it, with the corner's factor on capacitance, and
# timed on its clock tree. A placed one is estimated from its placement,
# and timed on its clock tree once it has one. Timing sees the extracted wires only once they are read back.
set routed [expr {$::env(VIEW_RCX_RULES) ne ""}]
if {$routed || [llength [get_cells -quiet clkbuf_*]]} {
  set ::clock_tree_built 1
}
read_sdc $sdc
source $::env(VIEW_RC)
if {$routed} {
  source [file dirname [info script]]/corner_parasitics.tcl
  read_one_corner_parasitics $views ${cell}_${corner}_extraction $::env(VIEW_LEFS) $::env(VIEW_RCX_RULES) $corner \
    $views/${cell}_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${cell}_$corner -cell_name $cell $views/${cell}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$cell.lef
}

# A layer that holds nothing but supply straps, which the abstract gives as pins, loses its obstruction, so
# that the level above may route across the cell between the straps.
if {$corner eq "slow" && [info exists ::env(VIEW_OPEN_LAYERS)]} {
  set channel [open $views/$cell.lef]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set obstruction 0
  set open 0
  foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      OBS { set obstruction 1 }
      END {
        set obstruction 0
        set open 0
      }
      LAYER { set open [expr {$obstruction && [lindex $words 1] in $::env(VIEW_OPEN_LAYERS)}] }
    }
    if {!$open} {
      lappend kept $line
    }
  }
  set channel [open $views/$cell.lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}
