read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/detailed_placement.def

# placed cells, macros and the grid
save_image -width 1600 $::env(PICTURE_FILE)
