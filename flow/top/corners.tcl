# timing views at the slow and the fast corner, for the stages from the clock tree on
define_corners slow fast
foreach lib $::env(TOP_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_LIBS_FAST) {
  read_liberty -corner fast $lib
}
