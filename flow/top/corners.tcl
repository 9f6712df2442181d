# timing views at the slow, typical and fast corners, for the stages from the clock tree on
# The typical corner is repaired too, since the partition's views put a few of its outputs closer to a
# hold miss there than at the fast corner.
define_corners slow typ fast
foreach lib $::env(TOP_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_LIBS_TYP) {
  read_liberty -corner typ $lib
}
foreach lib $::env(TOP_LIBS_FAST) {
  read_liberty -corner fast $lib
}
