read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(TOP_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# signal routing over the partitions, memories and rows, with the supply straps and tracks hidden
set options {}
foreach layer {TopMetal2 TopVia2} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false}
save_image -width 1600 {*}$options $::env(PICTURE_FILE)
