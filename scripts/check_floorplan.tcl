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

# accumulators on the diagonal and the offset table between them
set accumulators {}
set tables {}
foreach inst $macros {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_2P_512x32* { lappend accumulators $inst }
    RM_IHPSG13_1P_64x64* { lappend tables $inst }
  }
}
verdict [expr {[llength $accumulators] == 2 && [llength $tables] == 1 && [llength $macros] == 3}] \
  "[llength $accumulators] accumulators, [llength $tables] offset table, [llength $macros] macros in all"
set corner_reach 4.0
foreach inst $accumulators {
  set box [$inst getBBox]
  set name [$inst getName]
  set southwest [expr {([$box xMin] - [$core xMin]) / $micron <= $corner_reach && ([$box yMin] - [$core yMin]) / $micron <= $corner_reach}]
  set northeast [expr {([$core xMax] - [$box xMax]) / $micron <= $corner_reach && ([$core yMax] - [$box yMax]) / $micron <= $corner_reach}]
  if {$southwest} {
    verdict [expr {[$inst getOrient] eq "MX"}] "$name at the southwest corner, [$inst getOrient], pins facing north"
    set south_top [$box yMax]
  } elseif {$northeast} {
    verdict [expr {[$inst getOrient] eq "R0"}] "$name at the northeast corner, [$inst getOrient], pins facing south"
    set north_bottom [$box yMin]
  } else {
    verdict 0 "$name sits in no corner"
  }
}
foreach inst $tables {
  set box [$inst getBBox]
  set between [expr {[info exists south_top] && [info exists north_bottom] && [$box yMin] > $south_top && [$box yMax] < $north_bottom}]
  verdict [expr {$between && [$inst getOrient] eq "MX"}] "[$inst getName] between the accumulators, [$inst getOrient], pins facing north"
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
