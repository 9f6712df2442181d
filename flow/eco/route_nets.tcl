# Incremental routing of the nets that the ECO touched: their wires are removed and the global router
# gives them new guides, after which the detailed router routes them among the wires that stay.
proc touched_since {stages} {
  set names {}
  foreach stage $stages {
    foreach name [read_lines $::eco_results/$stage.touched] {
      dict set names $name 1
    }
  }
  dict keys $names
}

# nets named in a router report of violations
proc violation_nets {report} {
  if {![file exists $report]} {
    return {}
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names $name 1
  }
  dict keys $names
}

proc reroute {names reports stage} {
  set block [ord::get_db_block]
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
  global_route -start_incremental -allow_congestion
  set destroyed 0
  set rerouted 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  global_route -end_incremental
  puts "nets rerouted: $rerouted, of them with old wires: $destroyed"

  detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -output_drc $reports/${stage}_drc.rpt
  set channel [open $reports/${stage}_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
  puts "router violations: $violations"
  return $violations
}

# timing on wires extracted with the kit's own rules, which the sign-off command uses too; the parasitics
# go through a file, as in the top's final stage, so that every corner reads the same values
proc time_extracted {reports stage} {
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $::eco_results/$stage.spef
  read_spef $::eco_results/$stage.spef
  report_stage_timing $reports $stage
}
