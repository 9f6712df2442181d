# timing views at the slow corner
read_liberty $::env(CELL_LIB_SLOW)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
