source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_pix -period 8.695 [get_ports clk_pix]
create_clock -name clk_apb -period 20.0 [get_ports clk_apb]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan is held off in this mode
set_case_analysis 0 [get_ports {scan_mode scan_en}]
# the chain inputs are held low too, since they only matter while scan_en is high
set_case_analysis 0 [get_ports {scan_in[*]}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# electrical limits of the kit
set_max_fanout 8 [current_design]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# pixel input
set pixel_clock [at_mean_arrival clk_pix]
set pixel_inputs [get_ports pix_*]
set_input_delay {*}$pixel_clock -max 3.3 $pixel_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_inputs

# match output
set match_inputs [get_ports match_ready]
set match_outputs [get_ports {match_valid match_data[*] match_irq}]
set_input_delay {*}$pixel_clock -max 4.2 $match_inputs
set_input_delay {*}$pixel_clock -min 0.0 $match_inputs
set_output_delay {*}$pixel_clock -max 4.2 $match_outputs
set_output_delay {*}$pixel_clock -min 0.0 $match_outputs

# apb slave
set bus_clock [at_mean_arrival clk_apb]
set bus_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set bus_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$bus_clock -max 9.0 $bus_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 9.0 $bus_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs

# resets
# Both resets assert asynchronously and release through a two-flop synchronizer in their own clock,
# so only their flight to the synchronizers is bounded, to one pixel period.
set_max_delay -ignore_clock_latency 8.695 -from [get_ports {rst_pix_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_pix_n rst_apb_n}] ;# asynchronous, no hold relation

# apb crossing
# Requests cross into clk_pix and acknowledges back through two-flop synchronizers while address and
# data stay held in their registers. Each direction is bounded to one pixel period, which keeps the
# skew between the bits below the synchronizer delay.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_apb] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_pix] ;# asynchronous clocks, no hold relation
# read data and acknowledges return the same way
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_pix] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_apb] ;# asynchronous clocks, no hold relation

# scan outputs
# They carry nothing while scan_en is low, but keep a nominal budget in their chain's clock so that
# every output is constrained. Chains 0 to 9 shift on clk_pix, chain 10 on clk_apb.
set pixel_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$pixel_clock -max 4.2 $pixel_scan_outputs
set_output_delay {*}$pixel_clock -min 0.0 $pixel_scan_outputs
set_output_delay {*}$bus_clock -max 4.2 [get_ports {scan_out[10]}]
set_output_delay {*}$bus_clock -min 0.0 [get_ports {scan_out[10]}]
