# timing views at the slow and the fast corner, for setup and hold repair after the clock tree
define_corners slow fast
foreach lib [concat $::env(CELL_LIB_SLOW) $::env(SRAM_LIBS_SLOW)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(CELL_LIB_FAST) $::env(SRAM_LIBS_FAST)] {
  read_liberty -corner fast $lib
}
