source [file dirname [info script]]/load.tcl

read_physical_libraries
read_libraries
read_verilog $::env(TOP_NETLIST)
link_design cdm_top
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# partition and memory outlines
set partitions [instances_of_master cdm_voter]
if {[llength $partitions] != 4} {
  error "expected four partition instances, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

set memories [instances_of_master RM_IHPSG13_*]
if {[llength $memories] != 4} {
  error "expected four memories at the top, found [llength $memories]"
}
set memory_width 0
foreach memory $memories {
  set memory_width [expr {max($memory_width, [microns [[$memory getMaster] getWidth]])}]
}

# Outline from the partition group; the east strip holds the TopMetal1 pair along the east edge. The
# partitions block every signal layer and the memories Metal1 to Metal4, so the margins and a column beside
# the memories carry every wire between the west strip and the buses. Margins of 280 um, above the plan's
# 220, widen the die at 1.4:1, and the memories stand against the west edge so that the width forms that
# column.
set margin [snap_down 280.0 $row_height]
set channel 30.0

# Some 220 wires of the merger run between the north and south margins in the east half, more than the
# 30 um channel between the partitions holds, so the east strip is 100 um wide as another way between them.
set east_strip 100.0
set memory_halo 10.0
set partition_halo 5.0
set core_space_x [expr {24 * $site_width}]
set core_space_y [expr {3 * $row_height}]

set group_height [expr {[snap_down [expr {$partition_height + $channel}] $row_height] + $partition_height}]
set core_height [snap_up [expr {$group_height + 2 * $margin}] $row_height]
set die_height [expr {$core_height + 2 * $core_space_y}]
set die_width [snap_down [expr {1.4 * $die_height}] $site_width]
set core_width [expr {$die_width - 2 * $core_space_x}]

set core_left $core_space_x
set core_bottom $core_space_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site CoreSite

# routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# partition group at the east
set east_x [snap_down [expr {$core_right - $east_strip - $partition_width}] $site_width]
set west_x [snap_up [expr {$east_x - $channel - $partition_width}] $site_width]
set south_y [snap_up [expr {$core_bottom + $margin}] $row_height]
set north_y [snap_down [expr {$south_y + $partition_height + $channel}] $row_height]
set west_strip [expr {$west_x - $core_left}]
if {$west_strip < $memory_width + 2 * $memory_halo} {
  error "west strip of $west_strip um holds no memory of $memory_width um"
}

# partitions in name order: north pair as drawn, pins facing the north margin, and the south pair
# mirrored so that its pins face the south margin
set slots [list \
  [list $west_x $north_y R0] \
  [list $east_x $north_y R0] \
  [list $west_x $south_y MX] \
  [list $east_x $south_y MX]]
foreach partition $partitions slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name [$partition getName] -location [list $x $y] -orientation $orientation -exact
  $partition setPlacementStatus FIRM
}

set group_top [expr {$north_y + $partition_height}]
odb::dbBlockage_create $block \
  [ord::microns_to_dbu [expr {$west_x - $partition_halo}]] \
  [ord::microns_to_dbu [expr {$south_y - $partition_halo}]] \
  [ord::microns_to_dbu $core_right] \
  [ord::microns_to_dbu [expr {$group_top + $partition_halo}]]

# memories against the west edge of the strip, in two back-to-back pairs around a middle band of about a
# third of the group height; both halves of the triangle index face that band, the list faces the bus and
# register logic to the south and the crater table faces north
proc memory_named {memories pattern} {
  foreach memory $memories {
    if {[string match $pattern [$memory getName]]} {
      return $memory
    }
  }
  error "no memory matches $pattern"
}

set memory_x [snap_up [expr {$core_left + $memory_halo}] $site_width]
set middle [expr {($core_bottom + $core_top) / 2}]
set middle_band [expr {0.35 * ($group_height - 2 * $partition_halo)}]

set lower_pair [list [memory_named $memories *list*] R0 [memory_named $memories *tri*lo*] MX]
set upper_pair [list [memory_named $memories *tri*hi*] R0 [memory_named $memories *crater*] MX]

proc pair_height {pair halo} {
  set height $halo
  foreach {memory orientation} $pair {
    set height [expr {$height + [microns [[$memory getMaster] getHeight]]}]
  }
  return $height
}

set lower_y [snap_down [expr {$middle - $middle_band / 2 - [pair_height $lower_pair $memory_halo]}] $row_height]
set upper_y [snap_up [expr {$middle + $middle_band / 2}] $row_height]
foreach pair [list $lower_pair $upper_pair] y [list $lower_y $upper_y] {
  foreach {memory orientation} $pair {
    set height [microns [[$memory getMaster] getHeight]]
    place_macro -macro_name [$memory getName] -location [list $memory_x $y] -orientation $orientation -exact
    $memory setPlacementStatus FIRM
    odb::dbBlockage_create $block \
      [ord::microns_to_dbu $core_left] \
      [ord::microns_to_dbu [expr {$y - $memory_halo}]] \
      [ord::microns_to_dbu $west_x] \
      [ord::microns_to_dbu [expr {$y + $height + $memory_halo}]]
    set y [snap_up [expr {$y + $height + $memory_halo}] $row_height]
  }
}

cut_rows -halo_width_x $memory_halo -halo_width_y $memory_halo

# pins by interface
set_io_pin_constraint -pin_names {clk_pix} -region bottom:20-40
set_io_pin_constraint -pin_names [get_ports {clk_apb rst_apb_n rst_pix_n apb_*}] \
  -region bottom:60-[expr {$west_x - 20}]
set_io_pin_constraint -pin_names [get_ports pix_*] \
  -region left:[expr {$middle - 100}]-[expr {$middle + 100}]
set_io_pin_constraint -pin_names [get_ports match_*] \
  -region right:[expr {$group_top + 20}]-[expr {$core_top - 20}]
set_io_pin_constraint -pin_names [get_ports scan_*] \
  -region top:20-[expr {$west_x - 20}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 15 -min_distance 2 -min_distance_in_tracks

puts [format "die %.2f x %.2f um, core %.2f x %.2f um, west strip %.2f um" \
  $die_width $die_height $core_width $core_height $west_strip]
puts [format "partitions at x %.2f and %.2f, y %.2f and %.2f" $west_x $east_x $south_y $north_y]

save_stage floorplan
