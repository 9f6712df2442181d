source flow/voter/libraries.tcl
read_db $::env(FLOW_DIR)/scan.odb

# supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails tied by via stacks to TopMetal1 straps, which are the supply pins
# Metal5 runs parallel to the rails, so over the cell rows it could only join them by vias along their
# whole length, which would cut every Metal2 and Metal4 track; it carries straps over the SRAMs alone.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps across their Metal4 supply pins, both in the periphery and over the array
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
set sram_masters [lsort -unique $sram_masters]
define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE -halo 2.0 -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $::env(FLOW_DIR)/reports/grid_failed_vias.rpt

# every supply net in one piece
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(FLOW_DIR)/reports/grid_$net.rpt
}

write_db $::env(FLOW_DIR)/grid.odb
