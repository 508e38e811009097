# Top constraints, scan shift

# core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.25 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan enable and test mode on, as the tester does while it shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival apb_clk]

# core ports, with the core reset that test mode carries to every core register
set core_inputs [get_ports {rst_n rin_valid rin_sof rin_data* mark_valid mark_last mark_data* scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_outputs [get_ports {rin_ready wout_* mark_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# The tester holds both resets high while it shifts, and moves them only with the clocks stopped,
# so their removal checks do not apply here. Their assertion is bounded by one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# APB ports, with the APB reset and chain 10
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* scan_in[10]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[10]}]
set_input_delay {*}$bus -max 10.0 $apb_inputs
set_input_delay {*}$bus -min 0.0 $apb_inputs
set_output_delay {*}$bus -max 10.0 $apb_outputs
set_output_delay {*}$bus -min 0.0 $apb_outputs

# The two clocks stay asynchronous while shifting. Bound what still crosses
# by one period, and drop its hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
