# Top placement report

source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl
read_liberty -corner slow $::env(LANE_SLOW_LIB)
read_db $::env(BUILD_DIR)/4_place.odb
source $::env(FLOW_DIR)/common/constraints.tcl
check_constrained

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# time the placed top at the slow corner, the lanes by their views
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/4_place_setup.rpt
report_checks -path_delay max -group_path_count 50 -format end -digits 3 \
  > $reports/4_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/4_place_electrical.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_cell_usage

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
set routed_wns [sta::worst_slack_cmd max]
set routed_tns [sta::total_negative_slack_cmd max]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/4_place_setup_routed.rpt

# count the top's own cells apart from the lanes and memories
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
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
puts $summary [format "own cells: %d (%d scan flops), %.0f um2; memories %.0f um2" \
  $cells $flops $cell_area $memory_area]
puts $summary [format "utilization outside the lanes: %.1f%% of %.0f um2" \
  [expr {100 * ($cell_area + $memory_area) / $own_area}] $own_area]
puts $summary [format "setup WNS, placement parasitics: %.3f ns" [sta::time_sta_ui $wns]]
puts $summary [format "setup TNS, placement parasitics: %.3f ns" [sta::time_sta_ui $tns]]
puts $summary [format "setup WNS, global-route parasitics: %.3f ns" [sta::time_sta_ui $routed_wns]]
puts $summary [format "setup TNS, global-route parasitics: %.3f ns" [sta::time_sta_ui $routed_tns]]
puts $summary "global route: usage $usage%, overflow $overflow (horizontal $horizontal, vertical $vertical)"
close $summary
puts [read [open $reports/4_place_summary.txt]]
