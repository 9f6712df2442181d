source flow/voter/libraries.tcl
source flow/scan_flops.tcl
read_db $::env(FLOW_DIR)/floorplan.odb

set swapped [swap_scan_flops [ord::get_db_block]]
puts "$swapped flops swapped for scan flops"

# scan data inputs stay open until the chains are stitched after global placement
write_db $::env(FLOW_DIR)/scan.odb
