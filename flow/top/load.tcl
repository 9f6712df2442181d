proc read_libraries {} {
  foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
  }
}

proc read_physical_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(TOP_MACRO_LEFS) {
    read_lef $lef
  }
}

proc load_stage {name} {
  read_libraries
  read_db $::env(TOP_RESULTS)/$name.odb
  read_sdc $::env(TOP_SDC)
  source $::env(TOP_RC)
}

proc save_stage {name} {
  write_db $::env(TOP_RESULTS)/$name.odb
  write_def $::env(TOP_RESULTS)/$name.def
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc instances_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc compare_instance_names {a b} {
  string compare [$a getName] [$b getName]
}

# Hold repair in the shift mode, whose chain inputs the functional constraints hold constant. The functional
# constraints are read again after it, with the resets, which only the shift mode holds, set free.
proc repair_shift_hold {margin} {
  read_sdc $::env(TOP_SHIFT_SDC)
  repair_timing -hold -hold_margin $margin
  unset_case_analysis [get_ports {rst_pix_n rst_apb_n}]
  read_sdc $::env(TOP_SDC)
}
