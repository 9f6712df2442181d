# pixel clock
create_clock -name clk_pix -period 8.695 [get_ports clk_pix]
set_clock_uncertainty -setup 0.25 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# test mode is off in functional operation, so the reset synchronizer is in the path and clock gates follow
# their enables
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# electrical limits of the kit
set_max_fanout 8 [current_design]

# top-level bus drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets against the mean clock arrival
# the top keeps 5 ns of each period for its own register, the bus hop of about 1 ns and the skew between the levels
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_pix]
set_input_delay {*}$outside -max 5.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.1 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
