source flow/voter/libraries.tcl
read_db $::env(FLOW_DIR)/global_placement.odb
read_sdc $::env(FLOW_SDC)

# scan flops by placement: two chains, west and east of the median, each a serpentine over bands of rows
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set band [expr {round(40.0 * $micron)}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set half [expr {[llength $flops] / 2}]
set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list [expr {$row % 2 ? -$x : $x}] $row $inst]
  }
  lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lindex $entry 2 }
}

# stitch each chain from its scan_in to the buffer of its scan_out
proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  $iterm getNet
}
for {set chain 0} {$chain < 2} {incr chain} {
  set order [serpentine [lindex $chains $chain] $band]

  # a synchronizer's first stage never ends a chain, so its output only feeds the second stage
  if {[string match *stage1* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  # the chain starts at a buffer beside its scan_in pin, as every other input does
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_box [$port getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "input_scan_in_$chain"]
  $buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$port_box yMin] - round(10.0 * $micron)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$port getNet]
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$buffer findITerm X] connect $previous
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block $inst]
  }
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] has no port buffer to drive"
  }
  set buffer_input [[$driver getInst] findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
  puts "chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# tie cells left without a load go
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_tielo sg13g2_tiehi}} {
    set net [[$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# no unconstrained endpoint, the scan data inputs included
set report $::env(FLOW_DIR)/reports/stitch_unconstrained.rpt
sta::redirect_file_begin $report
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end
set channel [open $report]
set unconstrained {}
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match "Warning:*" $name]} {
    lappend unconstrained $name
  }
}
close $channel
puts "unconstrained endpoints: [llength $unconstrained]"
if {[llength $unconstrained]} {
  error "unconstrained endpoints: [lrange $unconstrained 0 9]"
}

# every supply pin on its net, the new buffers' too
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins unconnected"
}

write_db $::env(FLOW_DIR)/stitch.odb
write_def $::env(FLOW_DIR)/stitch.def
write_verilog $::env(FLOW_DIR)/stitch.v
