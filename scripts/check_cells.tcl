# scan flops and supply pins
# the enable tree holds buffers and inverter pairs, so each net is kept with its polarity
set enable_nets [dict create [[$block findBTerm scan_en] getNet] 0]
set pending [dict keys $enable_nets]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set driven [$iterm getInst]
    set master [[$driven getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      set output [[$driven findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      dict set enable_nets $output [expr {[dict get $enable_nets $net] ^ ($kind eq "inv")}]
      lappend pending $output
    }
  }
}
set plain {}
set loose {}
set unpowered {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $name]} {
    lappend plain [$inst getName]
  }
  if {[string match sg13g2_sdf* $name]} {
    set enable [[$inst findITerm SCE] getNet]
    if {![dict exists $enable_nets $enable] || [dict get $enable_nets $enable]} {
      lappend loose [$inst getName]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered [$inst getName]
    }
  }
}
verdict [expr {[llength $plain] == 0}] "[llength $plain] flops without scan [lrange $plain 0 4]"
verdict [expr {[llength $loose] == 0}] "[llength $loose] scan flops whose enable is not on the scan_en tree [lrange $loose 0 4]"
verdict [expr {[llength $unpowered] == 0}] "[llength $unpowered] cells with an open supply pin [lrange $unpowered 0 4]"
