source flow/voter/libraries.tcl
read_db $::env(FLOW_DIR)/floorplan.odb

# every flop becomes the scan flop of the same size, its enable on the scan enable port
set block [ord::get_db_block]
set lib [[ord::get_db] findLib sg13g2_stdcell]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?_\d)$} $name -> flop]} {
    continue
  }
  set twin [$lib findMaster sg13g2_s$flop]
  if {$twin eq "NULL"} {
    error "[$inst getName]: no scan twin for $name"
  }

  # the twin has two pins more, so the instance is made anew under its name with the same connections
  set instance_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $instance_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "$swapped flops swapped for scan flops"

# scan data inputs stay open until the chains are stitched after global placement
write_db $::env(FLOW_DIR)/scan.odb
