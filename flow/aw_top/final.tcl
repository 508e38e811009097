# Top fill, checks and final files

source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/aw_top/insertion.tcl

# read the lane's view of each corner
foreach corner [sta::scenes] {
  read_liberty -corner $corner $::env(LANE_VIEWS)/aw_lane_$corner.lib
}
read_db $::env(BUILD_DIR)/6_route.odb
set ::clock_tree_built 1
set ::env(NEIGHBOUR_GAPS) [[odb::dbStringProperty_find [ord::get_db_block] neighbour_gaps] getValue]
source $::env(FLOW_DIR)/common/constraints.tcl

set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# Fill with plain cells only, because the decap cells break Metal1 spacing next to routes.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies

# check antennas on the routed wires
utl::teeStringBegin
check_antennas -report_file $reports/6_final_antenna.rpt
set antenna_messages [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $antenna_messages -> antenna_nets]} {
  set antenna_nets 0
}

# write the database, layout and netlist before extraction, which drops the router's patches
write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def
write_verilog $::env(BUILD_DIR)/6_final.v

# Extract at nominal with the platform's rules, then time the slow corner with the capacitance up
# 12% and the fast one with it down 12%, as sign-off does.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_final.spef
set source [open $::env(BUILD_DIR)/6_final.spef]
set text [read $source]
close $source
foreach corner {slow fast} unit {1.12 0.88} {
  set spef [open $::env(BUILD_DIR)/6_final_$corner.spef w]
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" scaled]} {
    error "the extracted SPEF has no '*C_UNIT 1 PF' line to scale"
  }
  puts -nonewline $spef $scaled
  close $spef
  read_spef -corner $corner $::env(BUILD_DIR)/6_final_$corner.spef
}

# report the routed top at both corners, with the test ports free and held at 0
report_insertion [lane_latency] $reports/6_final_clock.txt
set test_ports [get_ports {scan_en test_mode}]
set lines {}
foreach mode {free held} {
  if {$mode eq "held"} {
    set_case_analysis 0 $test_ports
  }
  foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 3 \
      > $reports/6_final_setup_${scene}_$mode.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 3 \
      > $reports/6_final_hold_${scene}_$mode.rpt
    foreach side {max min} check {setup hold} {
      lappend lines [format "%s at %s, test ports %s: WNS %.3f ns, TNS %.3f ns" $check $scene $mode \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
}
unset_case_analysis $test_ports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt

# count the top's own cells apart from the lanes, memories and fill
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set memory_area 0.0
set lane_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "aw_lane"} {
    set lane_area [expr {$lane_area + $area}]
  } elseif {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set own_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $lane_area}]
set router_violations 0
if {[file exists $reports/6_route_drc.rpt]} {
  set drc [open $reports/6_route_drc.rpt]
  set router_violations [regexp -all -line {^violation type} [read $drc]]
  close $drc
}
lappend lines \
  "parasitics: extracted with IHP_rcx_patterns.rules, capacitance x1.12 at slow and x0.88 at fast" \
  [format "own cells: %d, %.0f um2 without fill; memories %.0f um2" $cells $cell_area $memory_area] \
  [format "utilization outside the lanes: %.1f%% of %.0f um2" [expr {100 * ($cell_area + $memory_area) / $own_area}] $own_area] \
  "router violations: $router_violations" \
  "antenna violations: $antenna_nets nets"
set summary [open $reports/6_final_summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
