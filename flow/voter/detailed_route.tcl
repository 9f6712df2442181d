source flow/voter/corners.tcl
read_db $::env(FLOW_DIR)/global_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/voter/settings.tcl
source flow/stage_timing.tcl
source flow/corner_parasitics.tcl
source tools/routed_repair.tcl
source flow/voter/clock_window.tcl

set block [ord::get_db_block]
set route_args {-bottom_routing_layer Metal2 -top_routing_layer Metal5}
set lefs [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)]
take_cut_resistances $::env(TECH_LEF)

# signals on Metal2 to Metal5, antennas cured by the router on the way
detailed_route {*}$route_args

# The SRAM branch's lead over the registers, set on the extracted wires at the slow corner
#
# The flat clock budget gives the partition 0.30 ns from its first SRAM clock pin to its last register. The
# registers spread over about 0.13 ns and the SRAMs over 0.05 ns, so the SRAMs may lead the earliest
# register by at most about 0.1 ns. The clock tree stage set the lead on estimated wires, which read it
# about 0.17 ns short of the routed lead in the first pass; here delay cells ahead of the branch's root are
# added, or the last one taken out, until the routed lead lies between 0 and 0.1 ns. The SRAMs' hold time
# at their inputs is then met by delay on the data path, in the rounds of hold repair below.

# the branch's first cell, which the clock port drives
proc sram_branch_head {} {
  foreach iterm [[[[ord::get_db_block] findBTerm clk_pix] getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match clkdly_sram_* $name] || $name eq "clkbuf_sram_root"} {
      return [$iterm getInst]
    }
  }
  error "no SRAM clock branch at clk_pix"
}

# a delay cell ahead of the branch's head, or the head taken out if it is a delay cell; returns the nets to
# route again
proc add_branch_delay {master index} {
  set head [sram_branch_head]
  set delay [delay_ahead_of $head $master clkdly_sram_routed_$index clk_sram_routed_delay_$index {*}[$head getLocation]]
  list [[$delay findITerm A] getNet] [[$delay findITerm X] getNet]
}

proc remove_branch_delay {} {
  set block [ord::get_db_block]
  set head [sram_branch_head]
  if {![string match clkdly_sram_* [$head getName]]} {
    return {}
  }
  set port_net [[$block findBTerm clk_pix] getNet]
  set next_net [[$head findITerm X] getNet]
  set loads {}
  foreach iterm [$next_net getITerms] {
    if {[$iterm getInst] ne $head} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $head
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbNet_destroy $next_net
  list $port_net
}

set trims 0
while {1} {
  read_corner_parasitics $::env(FLOW_DIR) detailed_route_lead $lefs $::env(RCX_RULES) {slow fast}
  lassign [clock_spread] lead span
  if {$lead >= 0.0 && $lead <= 0.1} {
    break
  }
  if {[incr trims] > 4} {
    puts "SRAM clock lead left at [format %.3f $lead] ns after four trims"
    break
  }
  global_route -start_incremental
  if {$lead > 0.1} {
    set needed [expr {$lead - 0.05}]
    set master [delay_master $needed {sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd2_1 0.3 sg13g2_dlygate4sd1_1 0.15
      sg13g2_buf_1 0.0}]
    set nets [add_branch_delay $master $trims]
    puts [format "SRAM clock lead %.3f ns: %s added ahead of the branch" $lead $master]
  } else {
    set nets [remove_branch_delay]
    if {![llength $nets]} {
      puts [format "SRAM clock lead %.3f ns and no delay cell left in the branch" $lead]
      global_route -end_incremental
      break
    }
    puts [format "SRAM clock lead %.3f ns: the branch's first delay cell taken out" $lead]
  }
  global_connect
  detailed_placement
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}

# Hold again on extracted wires, priced exactly, with more margin than before routing: sign-off read the
# scan shift paths at the fast corner about 85 ps under the flow's estimate. Each round routes its changes
# and extracts again.
repair_hold_in_rounds 0.12 [list -ext_model_file $::env(RCX_RULES) -exact] $route_args

# what the router and the antenna rules find on the final wires
detailed_route -check_only -output_drc $::env(FLOW_DIR)/reports/detailed_route_drc.rpt
set channel [open $::env(FLOW_DIR)/reports/detailed_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "router violations: $violations"
set antenna_nets [check_antennas -report_file $::env(FLOW_DIR)/reports/detailed_route_antennas.rpt]
puts "antenna violations: $antenna_nets"
report_wire_length -summary

write_db $::env(FLOW_DIR)/detailed_route.odb

# timing and the clock's spread as the sign-off will read them
read_corner_parasitics $::env(FLOW_DIR) detailed_route $lefs $::env(RCX_RULES) {slow fast}
clock_spread
report_stage_timing $::env(FLOW_DIR)/reports detailed_route
