# Lane constraints, functional mode
#
# Hop budgets. A hop between neighbouring lanes runs from a station in lane A
# over a lane width of buffered wire and a 40 um channel into a station in
# lane B. Lane 1 and lane 2 share only the root of the clock trunk, so about
# 4.6 ns of tree is not common to the two, and 5% OCV either way moves their
# clock arrivals apart by up to S = 0.5 ns. With the channel and its repeater
# allowed C = 0.3 ns, the output delay of A and the input delay of B must add
# up to at least T - 0.25 + C + S = 8.88 ns for setup, and their minimum
# delays to at most -S = -0.5 ns for hold. Each side keeps T - 0.25 - delay
# for its own part, and the side with the long wire carries the hold margin.
#
#   bus    leaves A, max/min    enters B, max/min    A keeps   B keeps
#   rin    e_rin 3.8/-0.5 ns    w_rin 5.1/0.0 ns     4.28 ns   2.98 ns
#   wout   e_wout 5.1/0.0 ns    w_wout 3.8/-0.5 ns   2.98 ns   4.28 ns
#
# The north ports come from the strip, whose side (register, up to 3 mm of
# wire and S) is allowed 4.0 ns, so they take 4.5 ns and leave 3.58 ns to
# the lane.

# core clock
create_clock -name clk -period 8.33 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan and test mode off only where the caller asks for it. The flow
# leaves them free, so that its repair also closes the shift paths.
if {[info exists ::env(HOLD_TEST_PORTS)] && $::env(HOLD_TEST_PORTS)} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# raster-in bus
set_input_delay {*}$outside -max 5.1 [get_ports w_rin_*]
set_input_delay {*}$outside -min 0.0 [get_ports w_rin_*]
set_output_delay {*}$outside -max 3.8 [get_ports e_rin_*]
set_output_delay {*}$outside -min -0.5 [get_ports e_rin_*]

# warped-out bus
set_input_delay {*}$outside -max 3.8 [get_ports w_wout_*]
set_input_delay {*}$outside -min -0.5 [get_ports w_wout_*]
set_output_delay {*}$outside -max 5.1 [get_ports e_wout_*]
set_output_delay {*}$outside -min 0.0 [get_ports e_wout_*]

# coefficient broadcast, reset copy and lane number
set north_inputs [get_ports {coef_* rst_n lane_index*}]
set_input_delay {*}$outside -max 4.5 $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs

# The reset copy leaves the top's core reset synchronizer, a register and at least the strip's
# depth of wire away, so it never arrives sooner than 0.2 ns after the mean clock.
set_input_delay {*}$outside -min 0.2 [get_ports rst_n]

# scan and test controls
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 4.5 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 4.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# lane_index is tied in the top and never changes while the clock runs, yet
# it feeds the stripe offset through deep arithmetic. Bound its paths loosely
# by 40 ns in place of the budget above, so that they never compete with real
# paths, and drop the hold check that it cannot fail.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports lane_index*]
set_false_path -hold -from [get_ports lane_index*]
