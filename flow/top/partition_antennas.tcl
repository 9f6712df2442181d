# Partition pins whose antenna check fails in OpenROAD's own checker, which the sign-off reads.
# That checker judges a wire on the pin's layer against the partition's gate area even where the
# abstract joins that gate only on the layer above, so a long top wire on a partition pin's layer fails
# it while the place-and-route shell's checker, which follows the abstract's layer, passes.
# Writes one line 'instance/pin net' for each failing partition pin to ANTENNA_PINS.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(TOP_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)
set report [file rootname $::env(ANTENNA_PINS)].rpt
set violations [check_antennas -report_file $report]
puts "antenna violations: $violations"

set channel [open $report]
set net ""
set pin ""
set failing [dict create]
foreach line [split [read $channel] \n] {
  if {[regexp {^Net: (\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s+Pin:\s+(\S+) \((\S+)\)} $line -> name master]} {
    set pin [expr {$master eq $::env(ANTENNA_PARTITION) ? $name : ""}]
  } elseif {$pin ne "" && [string match {*(VIOLATED)*} $line]} {
    dict set failing $pin $net
  }
}
close $channel
set channel [open $::env(ANTENNA_PINS) w]
dict for {pin net} $failing {
  puts $channel "$pin $net"
}
close $channel
puts "partition pins that fail: [dict size $failing]"
