# Lane constraints, scan shift
#
# The hop rule of the functional constraints holds at 40 ns as well: the
# output and input delays of a hop add up to 41 ns, against 40 - 0.25 + 0.3
# + 0.5 = 40.55 ns, and the minimum delays are those of the functional mode.

# core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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
set outside [at_mean_arrival clk]
set inputs [get_ports {w_* coef_* rst_n lane_index* scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 20.5 $inputs
set_output_delay {*}$outside -max 20.5 [all_outputs]

# hold budgets of the hops
set_input_delay {*}$outside -min -0.5 [get_ports w_wout_*]
set_input_delay {*}$outside -min 0.0 [get_ports {w_rin_* coef_* lane_index* scan_en test_mode scan_in*}]
# the reset copy, from the top's reset synchronizer or, in test mode, its port through the bypass
set_input_delay {*}$outside -min 0.2 [get_ports rst_n]
set_output_delay {*}$outside -min -0.5 [get_ports e_rin_*]
set_output_delay {*}$outside -min 0.0 [get_ports {e_wout_* scan_out*}]

# lane_index is tied in the top and never changes while the clock runs, yet
# it feeds the stripe offset through deep arithmetic. Bound its paths loosely
# by 40 ns in place of the budget above, so that they never compete with real
# paths, and drop the hold check that it cannot fail.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports lane_index*]
set_false_path -hold -from [get_ports lane_index*]
