source scripts/check_load.tcl
source scripts/check_cells.tcl
finish_checks
