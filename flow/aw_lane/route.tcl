# Lane routing

source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/common/delay_cells.tcl
read_db $::env(BUILD_DIR)/5_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl

set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# The top sees the lane through an abstract without antenna values, so its wires on the lane's
# inputs are never repaired. Guard each input with a diode beside its first gate inside the lane.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set diode [odb::dbInst_create $block $diode_master port_diode_[string map {[ _ ] {}} [$bterm getName]]]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "Port diodes: $diodes"
detailed_placement
global_connect
check_placement -verbose

# route globally on Metal2 to Metal5, with room left on the crowded lower layers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 50 -verbose

# Repair against the global routes, which detour where placement estimates saw straight wires.
# Slew is repaired with a margin of 40%: the banks' data pins allow 0.476 ns at the typical corner
# against 0.595 ns at the slow one, only those two corners are loaded here, and lane route 2, at a
# margin of 25%, still left A_MEN and A_WEN of bank row 0 at 0.65 ns on the extracted wires.
estimate_parasitics -global_routing
repair_design -slew_margin 40 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Keep a small setup margin on top of the scaled wire estimates. Rebuffer strings are left in
# place here, because removing buffers while global routes exist crashed the router (signal 11 in
# GlobalRouter::removeNet).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.1 -verbose
# Repair hold with a margin of 0.1 ns, which covers the fast corner's scaled wires in sign-off, and
# keep 0.5 ns of setup on every path that gains a hold buffer. With the banks in one column, global
# routes read the clock leaves round the column as long detours, and a margin of 0.15 ns put four
# delay cells on one setup path (lane route 3, -0.412 ns extracted); with the banks on the edges,
# the worst path's skew reads 0.095 ns on placement wires and 0.125 ns on global routes.
repair_timing -hold -hold_margin 0.1 -setup_margin 0.5 -verbose

# give each hold endpoint still missed a delay cell, where setup has 1 ns to spare
estimate_parasitics -global_routing
insert_hold_delay_cells 0.0 1.0 hold_route

# route the repairs again and read the congestion table
global_route -start_incremental
detailed_placement
utl::teeStringBegin
global_route -end_incremental -verbose -congestion_report_file $reports/6_route_congestion.rpt
set route_messages [utl::teeStringEnd]
if {![regexp {\nTotal\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_messages \
  -> resource demand usage horizontal vertical overflow]} {
  error "global_route printed no congestion table"
}

# time on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/6_global_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 3 \
  > $reports/6_global_route_hold.rpt
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene slow max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_scene fast min]]
set lines [list \
  "global route: usage $usage%, overflow $overflow (horizontal $horizontal, vertical $vertical)" \
  [format "setup WNS at slow, global-route parasitics: %.3f ns" $setup_wns] \
  [format "hold WNS at fast, global-route parasitics: %.3f ns" $hold_wns]]
set summary [open $reports/6_global_route_summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

# Stop before the long detailed route when the global route is already lost.
if {$overflow > 0} {
  error "global route overflows by $overflow, see $reports/6_route_congestion.rpt"
}
if {$setup_wns < $::env(ROUTE_WNS_LIMIT)} {
  error "setup WNS at global route is $setup_wns ns, below $::env(ROUTE_WNS_LIMIT) ns, see $reports/6_global_route_setup.rpt"
}

# repair antennas on the global routes, with a wide margin for the detailed router's layer choice
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 40
check_placement -verbose

# route in detail
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1

# repair what antennas the detailed routes still break, and route those nets again
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1
}
write_db $::env(BUILD_DIR)/6_route.odb
