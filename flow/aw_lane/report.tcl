# Lane placement report

source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl
read_db $::env(BUILD_DIR)/4_place.odb
source $::env(FLOW_DIR)/common/constraints.tcl
check_constrained

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# time setup at the slow corner and hold at the fast one
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/4_place_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 3 \
  > $reports/4_place_endpoints.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 \
  -from [all_registers -clock_pins] -to [all_registers -data_pins] > $reports/4_place_internal.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 3 \
  > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/4_place_electrical.rpt
set wns [sta::worst_slack_scene slow max]
set tns [sta::total_negative_slack_scene_cmd slow max]
set failing [sta::endpoint_violation_count max]
set hold_wns [sta::worst_slack_scene fast min]
set internal_wns 1e9
foreach path [find_timing_paths -path_delay max -scenes slow -from [all_registers -clock_pins] -to [all_registers -data_pins]] {
  set internal_wns [expr {min($internal_wns, [get_property $path slack])}]
}
report_wns -digits 3
report_tns -digits 3
report_design_area
report_cell_usage

# Estimate congestion with the layer adjustments planned for detailed routing.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/4_place_congestion.rpt
set route_messages [utl::teeStringEnd]
if {![regexp {\nTotal\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_messages \
  -> resource demand usage horizontal vertical overflow]} {
  error "global_route printed no congestion table"
}
write_guides $::env(BUILD_DIR)/4_place.guide
write_def $::env(BUILD_DIR)/4_place.def

# time again on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/4_place_routed_setup.rpt
set routed_wns [sta::worst_slack_scene slow max]

# sum up
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set lines [list \
  [format "setup WNS at slow, placement parasitics: %.3f ns" [sta::time_sta_ui $wns]] \
  [format "setup TNS at slow, placement parasitics: %.3f ns, %d endpoints failing" [sta::time_sta_ui $tns] $failing] \
  [format "setup WNS at slow between registers, placement parasitics: %.3f ns" $internal_wns] \
  [format "hold WNS at fast, ideal clock, placement parasitics: %.3f ns" [sta::time_sta_ui $hold_wns]] \
  [format "setup WNS at slow, global-route parasitics: %.3f ns" [sta::time_sta_ui $routed_wns]] \
  [format "utilization: %.1f%% of %.0f um2" [expr {100 * $used_area / $core_area}] $core_area] \
  "global route: usage $usage%, overflow $overflow (horizontal $horizontal, vertical $vertical)"]
set summary [open $reports/4_place_summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
