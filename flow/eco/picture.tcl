read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(TOP_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Selection needs the graphical mode, so each new cell is marked by a square of 20 um on TopMetal2, the
# topmost layer, on a net of this session only; the supply nets, which also use that layer, are hidden.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set marks [odb::dbNet_create $block eco_marks]
$marks setSpecial
set wire [odb::dbSWire_create $marks ROUTED]
set margin [ord::microns_to_dbu 10.0]
set cells [open $::env(PICTURE_CELLS)]
foreach name [split [string trim [read $cells]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\[ [ \\] ]} $name]]
  }
  # repair may have taken out a new buffer again
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  odb::dbSBox_create $wire $layer [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}] STRIPE
}
close $cells

# the routed top as in the release's picture, with the marks on top
set options {}
foreach option {Nets/Power Nets/Ground Layers/TopVia2 {Tracks/Pref} {Tracks/Non Pref}} {
  lappend options -display_option [list $option false]
}
save_image -width 1600 {*}$options $::env(PICTURE_FILE)
