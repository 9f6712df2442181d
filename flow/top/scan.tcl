source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../scan_flops.tcl

load_stage floorplan

set swapped [swap_scan_flops [ord::get_db_block]]
puts "scan flops swapped: $swapped"

# scan data inputs stay open until the chains are stitched after global placement
save_stage scan
