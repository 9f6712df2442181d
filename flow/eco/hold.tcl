# detailed placement with the given cells locked meanwhile, so that only the others move
proc legalize_holding {held args} {
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement {*}$args
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# only the cells that a repair added or changed may move, every other cell is locked meanwhile
proc legalize_changed {before} {
  set after [instance_states]
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]
        && [$inst getPlacementStatus] eq "PLACED"} {
      lappend held $inst
    }
  }
  legalize_holding $held -max_displacement {400 100}
}

# One round of repair on the ECO's nets: slew and load, setup, hold in both modes, then slew and load
# again, since the gates that setup repair rebuilds drive some of the longest nets.
proc repair_round {setup_margin hold_margin} {
  repair_design -slew_margin 60 -cap_margin 20
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_cell_moves
  repair_timing -hold -hold_margin $hold_margin -skip_last_gasp -skip_cell_moves
  repair_shift_hold $hold_margin
  repair_design -slew_margin 60 -cap_margin 20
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
