# netlist and placement parasitics of one placed level, so that flat timing can run before routing
foreach file [concat $::env(PLACED_LIBS) [list $::env(PLACED_DB) $::env(PLACED_RC)]] {
  if {![file exists $file]} {
    error "missing input $file"
  }
}
foreach lib $::env(PLACED_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
source $::env(PLACED_RC)

set out $::env(PLACED_OUT)
file mkdir [file dirname $out]
estimate_parasitics -placement -spef_file $out.spef
write_verilog $out.v
