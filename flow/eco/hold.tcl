# only the cells that a repair added or changed may move, every other cell is locked meanwhile
proc legalize_changed {before} {
  set after [instance_states]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {400 100}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Repair keeps to the ECO's own nets and to the cells on them: every other net and cell of the release is
# held, so that its wires stay as they are, until the stage is saved.
proc hold_release {touched} {
  set names {}
  foreach name $touched {
    dict set names $name 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $names [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      continue
    }
    set free 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $names [$net getName]]} {
        set free 1
        break
      }
    }
    if {!$free} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  return $held
}

proc release_held {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}
