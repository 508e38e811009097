# Top placement

source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/scan.tcl

# read the lane's view of each corner
foreach corner [sta::scenes] {
  read_liberty -corner $corner $::env(LANE_VIEWS)/aw_lane_$corner.lib
}
read_db $::env(BUILD_DIR)/3_pdn.odb
source $::env(FLOW_DIR)/common/constraints.tcl

# keep repairs to the platform's cell set
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]

# Route signals up to TopMetal1, which the floorplan blocks over the lanes.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# spread cells by timing and routability
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# Order a chain as a loop from the scan pins: out along the upper half of the strip and back
# along the lower half.
proc strip_loop {flops outward} {
  set by_x {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}}
  set by_y [lsort -command {apply {{a b} {expr {[centre_y $a] - [centre_y $b]}}}} $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -command $by_x [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -command $by_x [lrange $by_y $half end]]
  if {$outward eq "west"} {
    return [concat [lreverse $upper] $lower]
  }
  return [concat $upper [lreverse $lower]]
}

# sort the scan flops by clock
set bus_flops {}
foreach cell [all_registers -clock apb_clk -cells] {
  dict set bus_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set core_flops {}
set apb_flops {}
foreach inst [scan_flops] {
  if {[dict exists $bus_flops [$inst getName]]} {
    lappend apb_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# Stitch chains 8 and 9 on clk west and east of the median flop, and chain 10 on apb_clk.
set core_flops [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $core_flops]
set half [expr {[llength $core_flops] / 2}]
stitch_chain {scan_in[8]} {scan_out[8]} [strip_loop [lrange $core_flops 0 [expr {$half - 1}]] west]
stitch_chain {scan_in[9]} {scan_out[9]} [strip_loop [lrange $core_flops $half end] east]
stitch_chain {scan_in[10]} {scan_out[10]} [strip_loop $apb_flops west]
check_constrained

# Buffer the ports and repair slew, load and fanout. The load takes a margin of 40%, because the
# memories' outputs allow 64 fF and their nets to the read-data registers run along the crowded
# band under the memories, where the routed wires came out far longer than any estimate (top route
# 5: a mark memory output at 70 fF after a 35% margin at global route).
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -cap_margin 40

# legalize and check
detailed_placement
global_connect
check_placement -verbose
check_macros
check_supplies

report_design_area
write_db $::env(BUILD_DIR)/4_place.odb
