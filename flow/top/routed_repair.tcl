set previous_stage detailed_route
source [file dirname [info script]]/routed_stage.tcl

# The sign-off extraction is this stage's with 1.12 times the capacitance at the slow corner and 0.88 times
# at the fast one. The stage repairs on the nominal wires, since a repair on the scaled ones reworked 700
# nets whose new routes then missed by more, and reports its result on the scaled wires as the sign-off
# will see it.
proc scale_capacitance {source target factor} {
  set input [open $source]
  set output [open $target w]
  set section ""
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set words [regexp -inline -all {\S+} $line]
      switch -- [lindex $words 0] {
        *D_NET {
          set line "*D_NET [lindex $words 1] [expr {[lindex $words 2] * $factor}]"
        }
        *CAP { set section cap }
        *CONN - *RES - *END { set section "" }
      }
    } elseif {$section eq "cap" && [string trim $line] ne ""} {
      set words [regexp -inline -all {\S+} $line]
      set line [join [lreplace $words end end [expr {[lindex $words end] * $factor}]]]
    }
    puts $output $line
  }
  close $input
  close $output
}

# timing on the extracted wires
extract_parasitics -ext_model_file $::env(TOP_RCX_RULES)
write_spef $::env(TOP_RESULTS)/detailed_route.spef
read_spef $::env(TOP_RESULTS)/detailed_route.spef
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# The router follows the global routes' layers without timing, and a few paths that met on the global routes
# miss on the extracted wires, such as the carry chain of the match counter, whose middle bits drive long
# wires from the smallest cells, and the shift mode's crossing budgets of the register interface. They are
# repaired on those wires in rounds, in both modes. The setup margin covers the sign-off's factor on
# capacitance at the slow corner, under which the match counter read 0.46 ns worse after a repair on the
# nominal wires with a margin of 0.4 ns.
source [file dirname [info script]]/../../tools/routed_repair.tcl
set route_args {-no_timing -bottom_routing_layer Metal2 -top_routing_layer TopMetal1}
set extract_args [list -ext_model_file $::env(TOP_RCX_RULES)]
repair_in_rounds 0.5 0.05 $extract_args $route_args

# Load and slew limits are then repaired on the parasitics scaled as the sign-off scales them, which left
# two drivers up to 3% over their load limit after the rounds above; limits tightened for the rounds
# instead counted 600 pins, most of them within their own cells' limits, and left the slews. The wires of
# every net on a new, resized or moved cell are taken up and routed again.
proc read_scaled_parasitics {name} {
  extract_parasitics -ext_model_file $::env(TOP_RCX_RULES)
  write_spef $::env(TOP_RESULTS)/$name.spef
  scale_capacitance $::env(TOP_RESULTS)/$name.spef $::env(TOP_RESULTS)/${name}_max.spef 1.12
  scale_capacitance $::env(TOP_RESULTS)/$name.spef $::env(TOP_RESULTS)/${name}_min.spef 0.88
  read_spef -corner slow $::env(TOP_RESULTS)/${name}_max.spef
  read_spef -corner typ $::env(TOP_RESULTS)/$name.spef
  read_spef -corner fast $::env(TOP_RESULTS)/${name}_min.spef
}
read_scaled_parasitics routed_rounds
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_design
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again for limits: [dict size $touched]"
global_route -end_incremental
global_connect
detailed_route {*}$route_args

set violations [mend_routes]
puts "router violations: $violations"
set antenna_nets [check_antennas -report_file $reports/routed_repair_antennas.rpt]
puts "antenna violations: $antenna_nets"

save_stage routed_repair

# timing as the sign-off will see it, in the functional mode
read_scaled_parasitics routed_repair
report_stage_timing $reports routed_repair
