source flow/voter/libraries.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(FLOW_DIR)/synth/synth.v
link_design cdm_voter
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# cell area as it will be after the scan flop swap
set cell_area 0.0
set macro_area 0.0
set lib [[ord::get_db] findLib sg13g2_stdcell]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    continue
  }
  set twin [$lib findMaster [regsub {^sg13g2_(dfrbpq?_\d)$} [$master getName] {sg13g2_s\1}]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}

# core at 52% utilization and 1.5:1, on the site grid
set utilization 0.52
set aspect 1.5
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_width / $aspect / $row_height) * $row_height}]
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' grid up to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros by master name: the two-port accumulators, one a bin, and the single-port offset table
proc macros_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set accumulators [macros_of $block RM_IHPSG13_2P_*]
set tables [macros_of $block RM_IHPSG13_1P_*]
if {[llength $accumulators] != 3 || [llength $tables] != 1} {
  error "expected three accumulators and one offset table, found $accumulators and $tables"
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($micron)}]
set core_y0 [expr {[$core yMin] / double($micron)}]
set core_x1 [expr {[$core xMax] / double($micron)}]
set core_y1 [expr {[$core yMax] / double($micron)}]
proc macro_size {block name micron} {
  set master [[$block findInst $name] getMaster]
  list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]
}
proc on_grid {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# bins 0 and 1 side by side on the south edge, in the two corners, mirrored so that their pins face north
lassign [macro_size $block [lindex $accumulators 0] $micron] accumulator_width accumulator_height
place_macro -macro_name [lindex $accumulators 0] -orientation MX \
  -location [list $core_x0 $core_y0]
place_macro -macro_name [lindex $accumulators 1] -orientation MX \
  -location [list [on_grid [expr {$core_x1 - $accumulator_width}] $core_x0 $site_width] $core_y0]

# bin 2 in the northwest corner with its pins facing south, which leaves the north edge east of it for the
# partition pins
set north_y [on_grid [expr {$core_y1 - $accumulator_height}] $core_y0 $row_height]
place_macro -macro_name [lindex $accumulators 2] -orientation R0 -location [list $core_x0 $north_y]

# offset table centred between the rows, its pins facing north towards the address logic
lassign [macro_size $block [lindex $tables 0] $micron] table_width table_height
set south_top [expr {$core_y0 + $accumulator_height}]
set table_x [on_grid [expr {($core_x0 + $core_x1 - $table_width) / 2}] $core_x0 $site_width]
set table_y [on_grid [expr {($south_top + $north_y - $table_height) / 2}] $core_y0 $row_height]
place_macro -macro_name [lindex $tables 0] -orientation MX -location [list $table_x $table_y]

# macros inside the core, on the grid and apart
set boxes {}
foreach name [concat $accumulators $tables] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    error "$name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "%s %s at %.2f %.2f" $name [$inst getOrient] [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
}

# keep-out around the macros, which leaves room for the wires to their pins
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins on the north edge in one group a prefix, the clock near the middle of the run
set groups {scan_ bist_ rst_pix_n tbl_ pix_ clk_pix ctl_ sts_ ret_}
set ordered {}
foreach prefix $groups {
  set names {}
  foreach term [$block getBTerms] {
    if {[string match "$prefix*" [$term getName]]} {
      lappend names [$term getName]
    }
  }
  lappend ordered {*}[lsort -dictionary $names]
}
if {[llength $ordered] != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - [llength $ordered]}] ports belong to no pin group"
}

# The pins stand over the free rows east of the northern accumulator. Over a macro only its halo and the
# margin are left, too few tracks for the wires from the edge to reach the logic around it.
set accumulator_east [expr {[[[$block findInst [lindex $accumulators 2]] getBBox] xMax] / double($micron)}]
set pin_west [expr {$accumulator_east + 2 * $halo}]
set pin_east [expr {$core_x1 - 2 * $halo}]
set pin_step [expr {floor(($pin_east - $pin_west) / [llength $ordered] / $site_width) * $site_width}]
set pin_x [on_grid [expr {($pin_west + $pin_east - $pin_step * ([llength $ordered] - 1)) / 2}] 0 $site_width]
puts [format "%d pins from %.2f um at a %.2f um step" [llength $ordered] $pin_x $pin_step]
foreach name $ordered {
  place_pin -pin_name $name -layer Metal4 -location [list $pin_x $die_height] -force_to_die_boundary
  set pin_x [expr {$pin_x + $pin_step}]
}

write_db $::env(FLOW_DIR)/floorplan.odb
