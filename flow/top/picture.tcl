read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(TOP_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cell and macro outlines, without the supply metal that would hide them
set hidden {}
foreach layer {Metal1 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend hidden [list Layers/$layer false]
}
lappend hidden [list Tracks/Pref false] [list "Tracks/Non Pref" false]
save_image -width 1600 {*}[concat {*}[lmap option $hidden {list -display_option $option}]] $::env(PICTURE_FILE)
