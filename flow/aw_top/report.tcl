# Top placement report

source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl

# read the lane's view of each corner
foreach corner [sta::scenes] {
  read_liberty -corner $corner $::env(LANE_VIEWS)/aw_lane_$corner.lib
}
read_db $::env(BUILD_DIR)/4_place.odb
source $::env(FLOW_DIR)/common/constraints.tcl
check_constrained

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# time the placed top at the slow corner, the lanes by their views
set slow [sta::find_scene slow]
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/4_place_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 50 -format end -digits 3 \
  > $reports/4_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/4_place_electrical.rpt
set wns [sta::worst_slack_scene $slow max]
set tns [sta::total_negative_slack_scene_cmd $slow max]
report_cell_usage

# Time again with scan_en and test_mode held at 0, as sign-off's functional mode holds them.
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/4_place_setup_func.rpt
set func_wns [sta::worst_slack_scene $slow max]
set func_tns [sta::total_negative_slack_scene_cmd $slow max]
unset_case_analysis $test_ports

# Estimate congestion with TopMetal1 open outside the lanes and the layer adjustments planned for routing.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/4_place_congestion.rpt
set route_messages [utl::teeStringEnd]
if {![regexp {\nTotal\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_messages \
  -> resource demand usage horizontal vertical overflow]} {
  error "global route printed no congestion total"
}
write_guides $::env(BUILD_DIR)/4_place.guide
write_def $::env(BUILD_DIR)/4_place.def

# time again on the global routes
estimate_parasitics -global_routing
set routed_wns [sta::worst_slack_scene $slow max]
set routed_tns [sta::total_negative_slack_scene_cmd $slow max]
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/4_place_setup_routed.rpt
set_case_analysis 0 $test_ports
set routed_func_wns [sta::worst_slack_scene $slow max]
set routed_func_tns [sta::total_negative_slack_scene_cmd $slow max]
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/4_place_setup_routed_func.rpt
unset_case_analysis $test_ports

# count the top's own cells apart from the lanes and memories
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set buffers 0
set ties 0
set cell_area 0.0
set memory_area 0.0
set lane_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "aw_lane"} {
    set lane_area [expr {$lane_area + $area}]
  } elseif {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[$inst findITerm SCD] ne "NULL"} {
      incr flops
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
    } elseif {[string match sg13g2_tie* [$master getName]]} {
      incr ties
    }
  }
}
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set own_area [expr {$die_width * $die_height - $lane_area}]

# sum up
set summary [open $reports/4_place_summary.txt w]
puts $summary [format "die: %.2f x %.2f um" $die_width $die_height]
puts $summary [format "own cells: %d (%d scan flops, %d buffers, %d tie cells), %.0f um2; memories %.0f um2" \
  $cells $flops $buffers $ties $cell_area $memory_area]
puts $summary [format "utilization outside the lanes: %.1f%% of %.0f um2" \
  [expr {100 * ($cell_area + $memory_area) / $own_area}] $own_area]
foreach {label slacks} [list \
  "placement parasitics, test ports free" [list $wns $tns] \
  "placement parasitics, test ports at 0" [list $func_wns $func_tns] \
  "global-route parasitics, test ports free" [list $routed_wns $routed_tns] \
  "global-route parasitics, test ports at 0" [list $routed_func_wns $routed_func_tns]] {
  puts $summary [format "setup WNS / TNS, %s: %.3f / %.3f ns" $label \
    [sta::time_sta_ui [lindex $slacks 0]] [sta::time_sta_ui [lindex $slacks 1]]]
}
puts $summary "global route: usage $usage%, overflow $overflow (horizontal $horizontal, vertical $vertical)"
close $summary
puts [read [open $reports/4_place_summary.txt]]
