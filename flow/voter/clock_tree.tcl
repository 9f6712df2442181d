source flow/voter/corners.tcl
read_db $::env(FLOW_DIR)/detailed_placement.odb
read_sdc $::env(FLOW_SDC)
source flow/voter/settings.tcl
source flow/stage_timing.tcl

# SRAM clock pins leave the tree, to be clocked from a branch of their own after it is built
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict lappend sram_clocks $inst $iterm
      $iterm disconnect
    }
  }
}

# register tree, eight sinks a leaf for the kit's fanout limit
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
set_propagated_clock [all_clocks]

# The SRAMs are clocked from a branch of their own at the clock port, led through delay cells so that they
# run at most a little ahead of the registers, which keeps the partition's share of the flat skew within
# 0.30 ns. A buffer at the port keeps the branch's wire off the register tree.
set micron [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk_pix] getNet]
set port_box [[$block findBTerm clk_pix] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMin] - 20 * $micron}]
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_sram_root]
$root setLocation $port_x $port_y
$root setPlacementStatus PLACED
[$root findITerm A] connect $port_net
set branch [odb::dbNet_create $block clk_sram]
$branch setSigType CLOCK
[$root findITerm X] connect $branch

# a driver beside the clock pins of each SRAM
dict for {inst iterms} $sram_clocks {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set name "clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  $driver setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $branch
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$driver findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
}
global_connect
detailed_placement

# Delay cells ahead of the branch's root until the SRAMs come about 0.1 ns after the earliest register on
# estimated wires. The first pass read the routed lead about 0.17 ns above this estimate, which puts it near
# the aim of 0 to 0.1 ns; the detailed route sets it on the extracted wires.
source flow/voter/clock_window.tcl
proc clock_arrivals {} {
  lassign [clock_pin_arrivals] registers memories
  list [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$memories]
}

set lead -0.1
set delays 0
while {1} {
  estimate_parasitics -placement
  lassign [clock_arrivals] first_register last_memory
  set short [expr {$first_register - $lead - $last_memory}]
  puts [format "SRAM clock lead %.3f ns over the earliest register at %.3f ns, %d delay cells" \
    [expr {$first_register - $last_memory}] $first_register $delays]
  set master [delay_master $short {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd2_1 0.35 sg13g2_dlygate4sd1_1 0.2}]
  if {$master eq ""} {
    break
  }
  incr delays
  set root [delay_ahead_of $root $master clkdly_sram_$delays clk_sram_delay_$delays $port_x $port_y]
  global_connect
  detailed_placement
}

# port budgets against the registers' mean arrival, now that the tree stands
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_latency -digits 3

# slew at the SRAM inputs kept well under their 0.6 ns limit, since their drivers sit far away
repair_design -slew_margin 20 -cap_margin 10

# setup then hold at both corners, with a margin at the SRAM inputs
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_connect

# timing on the tree
estimate_parasitics -placement
report_stage_timing $::env(FLOW_DIR)/reports clock_tree

write_db $::env(FLOW_DIR)/clock_tree.odb
write_def $::env(FLOW_DIR)/clock_tree.def
write_verilog $::env(FLOW_DIR)/clock_tree.v
