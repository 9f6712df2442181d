# Every flop becomes the scan flop of the same size, its enable on the scan enable port. The scan flop
# has two pins more, so it is made anew under the same name and nets.
proc swap_scan_flops {block} {
  set library [[ord::get_db] findLib sg13g2_stdcell]

  set enable_port [$block findBTerm scan_en]
  set enable_net [$enable_port getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(dfrbpq?_\d)$} $master_name -> flop]} {
      continue
    }
    set twin [$library findMaster sg13g2_s$flop]
    if {$twin eq "NULL"} {
      error "[$inst getName]: no scan twin for $master_name"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable_net
    incr swapped
  }
  return $swapped
}
