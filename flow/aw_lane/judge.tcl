# Lane tree on placement wires and global routes

source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl
read_db $::env(BUILD_DIR)/5_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
set_propagated_clock [all_clocks]

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# report the worst path's skew, the clk net's load and the worst clock pin slew
proc clock_arrival {pin} {
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $clock_pin is_register_clock]} {
      return [get_property $clock_pin arrival_max_rise]
    }
  }
  return 0.0
}

proc tree_figures {label} {
  # collect the paths first, since later queries free them
  set worst ""
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20 \
                  -from [all_registers -clock_pins] -to [all_registers -data_pins]] {
    if {$worst eq "" || [get_property $path slack] < [lindex $worst 0]} {
      set worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  lassign $worst slack startpoint endpoint
  set skew [expr {[clock_arrival [get_pins $startpoint]] - [clock_arrival [get_pins $endpoint]]}]
  sta::redirect_string_begin
  report_net clk
  regexp {Total capacitance: ([\d.]+)} [sta::redirect_string_end] -> clk_cap
  set worst_slew 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "%s: register setup %.3f ns, %s to %s, skew %.3f ns, clk net %s pF, worst clock pin slew %.3f ns at slow (%s)" \
    $label $slack $startpoint $endpoint $skew $clk_cap $worst_slew $worst_pin]
}

# time on placement wires
estimate_parasitics -placement
tree_figures "Placement wires"
report_check_types -max_slew -violators -scenes slow > $reports/5_judge_slew_placed.rpt

# route globally with the route stage's adjustments and time again
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -verbose -congestion_report_file $reports/5_judge_congestion.rpt
estimate_parasitics -global_routing
tree_figures "Global routes"
report_check_types -max_slew -violators -scenes slow > $reports/5_judge_slew_routed.rpt
report_worst_slack -max
report_worst_slack -min
