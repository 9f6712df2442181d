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
