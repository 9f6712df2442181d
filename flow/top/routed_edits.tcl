# edits of placed cells on the routed top, with the wires of every net that they touch taken up and routed
# again; sourced by the routed stages

# every instance's master and place, to tell afterwards which cells an edit created, resized or moved
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $snapshot
}

# The nets on each instance that is new, resized or moved since the snapshot, and the nets named in extra, lose
# their wires; global routing then ends the incremental pass that the caller opened, and detailed routing
# routes them again. Returns the count of nets taken up.
proc route_changed_nets {snapshot route_args {extra {}}} {
  set touched [dict create]
  foreach net $extra {
    dict set touched [$net getName] $net
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  global_connect
  detailed_route {*}$route_args
  dict size $touched
}
