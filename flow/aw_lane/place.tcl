# Lane placement

source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/repair.tcl
read_db $::env(BUILD_DIR)/3_pdn.odb
source $::env(FLOW_DIR)/common/constraints.tcl

# keep repairs to the platform's cell set
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]

# spread cells by timing and routability
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# stitch two chains by location, each a loop from its north pins in strips of 20 rows
set flops [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} [scan_flops]]
set half [expr {[llength $flops] / 2}]
set strip [expr {int(20 * 3.78 * [[ord::get_db_block] getDbUnitsPerMicron])}]
stitch_chain {scan_in[0]} {scan_out[0]} [loop_order [lrange $flops 0 [expr {$half - 1}]] $strip 1]
stitch_chain {scan_in[1]} {scan_out[1]} [loop_order [lrange $flops $half end] $strip 0]
check_constrained

# buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# repair setup at both corners on legal placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup -verbose
if {[remove_rebuffer_chains]} {
  repair_timing -setup -skip_buffering -verbose
}
report_worst_slack -max
report_tns

# legalize and check
detailed_placement
global_connect
check_placement -verbose
check_macros
check_supplies

report_design_area
write_db $::env(BUILD_DIR)/4_place.odb
