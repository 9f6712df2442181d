# OpenROAD's antenna checker, which the sign-off runs, judges a top wire on a partition pin's layer
# against the gate behind the pin even where the abstract joins that gate one layer up. The flow's own
# check follows the abstract, so the pins that fail are listed here for the antenna stage.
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
