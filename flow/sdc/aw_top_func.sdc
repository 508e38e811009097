# Top constraints, functional mode

# core clock
create_clock -name clk -period 8.33 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.25 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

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
set core [at_mean_arrival clk]
set bus [at_mean_arrival apb_clk]

# Stream and mark budgets count from the neighbours' port registers, which are
# clocked at these times after the clk pin, within 5% either way. The gap from
# this block's mean arrival to them is the neighbours' latest arrival less this
# block's earliest, because the timer credits the tree that a port register
# shares with the reference register. It is added to the maximum input delays
# and taken off the minimum output delays. Before the tree, the block's mean
# is taken as the tree's aim (the top's flops at 4.6 ns at slow, 92% of the
# neighbours' time). With both corners loaded, as in the flow, the inputs take
# the larger gap, where setup binds, and the outputs the smaller, where hold
# binds.
proc ::neighbour_gaps {} {
  set arrivals {slow 5.0 typ 3.2 fast 2.2}
  set gaps {}
  foreach scene [sta::scenes] {
    set names [list $scene]
    foreach variable {SIGNOFF_CORNER CORNER} {
      if {[info exists ::env($variable)]} {
        lappend names $::env($variable)
      }
    }
    set mean [mean_clock_arrival clk $scene]
    if {![regexp {(slow|typ|fast)} $names -> corner]} {
      if {$mean != 0.0} {
        error "no neighbour arrival for the corner $names"
      }
      # Synthesis reads the SDC in one unnamed corner, with the slow library.
      set corner slow
    }
    set arrival [dict get $arrivals $corner]
    if {$mean == 0.0} {
      set mean [expr {0.92 * $arrival}]
    }
    lappend gaps [expr {1.05 * $arrival - 0.95 * $mean}]
  }
  return [list [tcl::mathfunc::max {*}$gaps] [tcl::mathfunc::min {*}$gaps]]
}

# Set the stream and mark budgets, again whenever the gaps are measured anew.
proc ::set_stream_budgets {reference input_gap output_gap} {
  puts [format "Neighbour gaps on the stream and mark ports: %.3f ns in, %.3f ns out" $input_gap $output_gap]

  # raster in
  set raster_inputs [get_ports {rin_valid rin_sof rin_data*}]
  set_input_delay {*}$reference -max [expr {3.8 + $input_gap}] $raster_inputs
  set_input_delay {*}$reference -min 0.0 $raster_inputs
  set_output_delay {*}$reference -max 3.8 [get_ports rin_ready]
  set_output_delay {*}$reference -min [expr {-$output_gap}] [get_ports rin_ready]

  # warped out
  set_output_delay {*}$reference -max 4.2 [get_ports wout_*]
  set_output_delay {*}$reference -min [expr {-$output_gap}] [get_ports wout_*]

  # mark in
  set mark_inputs [get_ports {mark_valid mark_last mark_data*}]
  set_input_delay {*}$reference -max [expr {3.3 + $input_gap}] $mark_inputs
  set_input_delay {*}$reference -min 0.0 $mark_inputs
  set_output_delay {*}$reference -max 3.3 [get_ports mark_ready]
  set_output_delay {*}$reference -min [expr {-$output_gap}] [get_ports mark_ready]
}

# A flow stage that reads this file before its parasitics passes the gaps
# that an earlier stage measured in NEIGHBOUR_GAPS.
if {[info exists ::env(NEIGHBOUR_GAPS)]} {
  set ::neighbour_gaps $::env(NEIGHBOUR_GAPS)
} else {
  set ::neighbour_gaps [neighbour_gaps]
}
set ::stream_reference $core
set_stream_budgets $core {*}$::neighbour_gaps

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$bus -max 8.0 $apb_inputs
set_input_delay {*}$bus -min 0.0 $apb_inputs
set_output_delay {*}$bus -max 8.0 $apb_outputs
set_output_delay {*}$bus -min 0.0 $apb_outputs

# scan and test controls, chain 10 on the APB clock
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}$core -max 3.3 $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$core -max 3.3 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$bus -max 3.3 [get_ports {scan_in[10]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$bus -max 3.3 [get_ports {scan_out[10]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[10]}]

# Both resets assert asynchronously and are released through a reset
# synchronizer. Give them the common budget so that no input is left without
# a delay, then bound each in place of it, and drop the hold check that an
# asynchronous assertion has no use for.
set_input_delay {*}$core -max 3.3 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$bus -max 3.3 [get_ports apb_rst_n]
set_input_delay {*}$bus -min 0.0 [get_ports apb_rst_n]
# The bound counts from the input delay, which sits at the mean clock arrival
# (about 4.8 ns once the tree is built), so it is two periods long to leave one
# full period for the assertion to reach every synchronizer.
set_max_delay 16.66 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# The APB bridge crosses by synchronized req and ack, and its address, data,
# strobes, direction and read data are held from before the qualifier until
# after it. Bound each crossing by one core period so that every bit lands
# within the qualifier's two-flop margin, and drop its hold check.
set_max_delay 8.33 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 8.33 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
