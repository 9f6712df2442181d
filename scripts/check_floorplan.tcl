source scripts/check_load.tcl

set micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global micron
  expr {$value / $micron}
}

# outline and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
verdict [expr {abs($utilization - 0.52) <= 0.03}] [format "utilization %.1f%% (52%% planned, 3 points allowed)" [expr {100 * $utilization}]]
verdict [expr {abs($core_width / $core_height - 1.5) <= 0.02}] [format "core %.1f x %.1f um, aspect %.3f (1.5 planned)" $core_width $core_height [expr {$core_width / $core_height}]]

# two accumulators on the south edge and one at the north-west corner, the offset table between the rows
set accumulators {}
set tables {}
foreach inst $macros {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_2P_512x32* { lappend accumulators $inst }
    RM_IHPSG13_1P_256x48* { lappend tables $inst }
  }
}
verdict [expr {[llength $accumulators] == 3 && [llength $tables] == 1 && [llength $macros] == 4}] \
  "[llength $accumulators] accumulators, [llength $tables] offset table, [llength $macros] macros in all"

# a macro's signal pins lie along its bottom edge in R0
proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MY { return south }
    MX - R180 { return north }
    R90 - MXR90 { return east }
    default { return west }
  }
}

set edge_reach 4.0
set south {}
set north {}
foreach inst $accumulators {
  set box [$inst getBBox]
  set name [$inst getName]
  if {([$box yMin] - [$core yMin]) / $micron <= $edge_reach} {
    verdict [expr {[pin_side $inst] eq "north"}] "$name on the south edge, [$inst getOrient], pins facing [pin_side $inst]"
    lappend south $inst
  } elseif {([$core yMax] - [$box yMax]) / $micron <= $edge_reach && ([$box xMin] - [$core xMin]) / $micron <= $edge_reach} {
    verdict [expr {[pin_side $inst] eq "south"}] "$name in the north-west corner, [$inst getOrient], pins facing [pin_side $inst]"
    lappend north $inst
  } else {
    verdict 0 "$name sits neither on the south edge nor in the north-west corner"
  }
}
verdict [expr {[llength $south] == 2 && [llength $north] == 1}] "[llength $south] accumulators on the south edge, [llength $north] in the north-west corner"
set south_top [$core yMin]
foreach inst $south {
  set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
}
set north_bottom [$core yMax]
foreach inst $north {
  set north_bottom [expr {min($north_bottom, [[$inst getBBox] yMin])}]
}
foreach inst $tables {
  set box [$inst getBBox]
  set between [expr {[$box yMin] > $south_top && [$box yMax] < $north_bottom}]
  verdict $between "offset table [$inst getName] between the accumulator rows"
  verdict [expr {[pin_side $inst] eq "north"}] "offset table faces [pin_side $inst], [$inst getOrient], towards the address logic in the north"
}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict [expr {$inside && [$box xMin] % 5 == 0 && [$box yMin] % 5 == 0 && [$inst isFixed]}] "[$inst getName] inside the core, on the grid, fixed"
}

# no row, and so no legal cell, within the 10 um keep-out of a macro
set keep_out [expr {10.0 * $micron}]
set intruders {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$row_box xMax] > [$box xMin] - $keep_out && [$row_box xMin] < [$box xMax] + $keep_out &&
        [$row_box yMax] > [$box yMin] - $keep_out && [$row_box yMin] < [$box yMax] + $keep_out} {
      lappend intruders [$row getName]
    }
  }
}
verdict [expr {[llength $intruders] == 0}] "[llength $intruders] rows inside the 10 um keep-out of a macro [lrange $intruders 0 4]"

# pins on the north edge in Metal2 to Metal5, each prefix in one run
set signal_pins {}
set supply_pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supply_pins $term
  } else {
    lappend signal_pins $term
  }
}
set off_edge {}
set off_layer {}
set placed {}
foreach term $signal_pins {
  set pin [lindex [$term getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  if {[$box yMax] != [$die yMax]} {
    lappend off_edge [$term getName]
  }
  if {[[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} {
    lappend off_layer [$term getName]
  }
  lappend placed [list [$box xMin] [regsub {\[\d+\]$} [$term getName] {}]]
}
verdict [expr {[llength $off_edge] == 0}] "[llength $signal_pins] signal pins, [llength $off_edge] off the north edge [lrange $off_edge 0 4]"
set over {}
foreach entry $placed {
  lassign $entry x name
  foreach inst $north {
    set box [$inst getBBox]
    if {$x > [$box xMin] - $keep_out && $x < [$box xMax] + $keep_out} {
      lappend over $name
    }
  }
}
verdict [expr {[llength $over] == 0}] "[llength $over] signal pins over the north-west accumulator or its keep-out [lsort -unique $over]"
verdict [expr {[llength $off_layer] == 0}] "[llength $off_layer] signal pins outside Metal2 to Metal5 [lrange $off_layer 0 4]"
set groups {scan_ bist_ rst_pix_n tbl_ pix_ clk_pix ctl_ sts_ ret_}
set runs {}
set previous ""
foreach entry [lsort -integer -index 0 $placed] {
  set group ""
  foreach prefix $groups {
    if {[string match "$prefix*" [lindex $entry 1]]} {
      set group $prefix
      break
    }
  }
  if {$group ne $previous} {
    lappend runs $group
    set previous $group
  }
}
verdict [expr {[llength $runs] == [llength [lsort -unique $runs]] && "" ni $runs}] "pin groups from west to east: $runs"
set supply_layers {}
foreach term $supply_pins {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
verdict [expr {[lsort -unique $supply_layers] eq "TopMetal1"}] "supply pins on [lsort -unique $supply_layers]"

source scripts/check_cells.tcl

# scan chains from each scan_in to the scan_out of the same index, through buffers, and of even length
proc chain_successor {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found [$term getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
set lengths {}
foreach term [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> chain]} {
    continue
  }
  set net [$term getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $end eq ""} {
    set next [chain_successor $net]
    if {[llength $next] != 1} {
      set end "a fork or an open end after $length flops"
    } elseif {[string match scan_out* [lindex $next 0]]} {
      set end [lindex $next 0]
    } else {
      set next [lindex $next 0]
      incr length
      set net [[$next findITerm Q] getNet]
    }
  }
  verdict [expr {$end eq "scan_out\[$chain\]"}] "chain $chain: $length flops from scan_in\[$chain\] to $end"
  lappend lengths $length
}
set scan_flops [llength [lsearch -all [lmap inst $cells {[$inst getMaster] getName}] sg13g2_sdf*]]
verdict [expr {[llength $lengths] == 2 && [tcl::mathop::+ {*}$lengths] == $scan_flops}] \
  "[llength $lengths] chains hold [tcl::mathop::+ 0 {*}$lengths] of $scan_flops scan flops"
verdict [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
  "chains balanced within one flop: $lengths"

# signal layers of the flow settings up to Metal5
set settings {}
foreach script [glob flow/voter/*.tcl] {
  set channel [open $script]
  foreach line [split [read $channel] \n] {
    if {[regexp {set_routing_layers\s.*-signal\s+(\S+)} $line -> range]} {
      lappend settings "[file tail $script]:$range"
    }
  }
  close $channel
}
set wrong [lsearch -all -inline -not -regexp $settings {:Metal[12]-Metal5$}]
verdict [expr {[llength $settings] && [llength $wrong] == 0}] "signal layers in the flow: $settings"

finish_checks
