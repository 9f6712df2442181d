read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/final.def

# signal routing over the macros and rows, with the supply straps and tracks hidden
set hidden {TopMetal1 TopMetal2 TopVia1 TopVia2}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false}
save_image -width 1600 {*}$options $::env(PICTURE_FILE)
