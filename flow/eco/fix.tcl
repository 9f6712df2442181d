source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../top/corners.tcl
source [file dirname [info script]]/route_nets.tcl
source [file dirname [info script]]/hold.tcl

load_eco_stage route
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/../top/settings.tcl
source [file dirname [info script]]/../stage_timing.tcl

set block [ord::get_db_block]
set reports $::eco_results/reports
file mkdir $reports

# The last misses are repaired on the sign-off command's own parasitics of the routed ECO, one file a
# corner. It scales the kit's capacitance by 1.12 at the slow corner and 0.88 at the fast one, which the
# single extraction of the earlier stages does not, and a long new net read 0.4 ns later there.
foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(ECO_FIX_PARASITICS)/$name.spef
}
puts "timing on the sign-off parasitics, before repair"
report_stage_timing $reports fix_start

# repair of the ECO's nets alone, with fill taken out so that new buffers find room
set before [instance_states]
remove_fillers
set held [hold_release [touched_since {edit place scan repair route}]]
repair_design -slew_margin 60 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -skip_last_gasp -skip_cell_moves
repair_timing -hold -hold_margin 0.02 -skip_last_gasp -skip_cell_moves
repair_shift_hold 0.02
repair_design -slew_margin 60 -cap_margin 20
legalize_changed $before
release_held $held
puts "timing on the sign-off parasitics, after repair, its own nets estimated"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set changed [touched_nets $before [instance_states]]
puts "nets changed by the fix: [llength $changed]"
if {[llength $changed]} {
  reroute $changed $reports fix
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
set antenna_nets [check_antennas -report_file $reports/fix_antennas.rpt]
puts "antenna violations after the fix: $antenna_nets"
puts "wiring faults: [check_wiring]"

save_eco_stage fix $before
