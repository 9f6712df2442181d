set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# libraries, cells first since the first sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)

# flops stay plain and become scan flops in the layout, and clock gates come only from their wrapper
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# defines of the design description, such as the bin count
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results

# cell counts
report_cell_usage -flat > $out/cells.rpt
report_design_area >> $out/cells.rpt
set all 0
set logic 0
set channel [open $out/cells.rpt]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s+(\d+)\s+[\d.]+\s+(sg13g2_\S+|RM_\S+)$} $line -> count cell]} {
    incr all $count
    if {![regexp {^sg13g2_(buf|tie)} $cell]} {
      incr logic $count
    }
  }
}
close $channel
puts "cells $all, logic cells without buffers and ties $logic"
write_netlist $out/synth.v
