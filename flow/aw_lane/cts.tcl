# Lane clock tree

source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/arrivals.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/common/clock_taps.tcl
read_db $::env(BUILD_DIR)/4_place.odb
source $::env(FLOW_DIR)/common/constraints.tcl
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]

set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# Take the banks' clock pins off the clock net before the tree is built, so that they can hang
# on an early branch of their own and gain read margin.
set bank_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {A_CLK B_CLK} {
      set iterm [$inst findITerm $name]
      lappend bank_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# Build the tree within the cells' fanout limit of 8, which binds clock nets too.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr root_only -repair_clock_nets

# Split the roots that the builder left wider than the fanout limit, on the gated nets (the lane
# sign-off run's fanout check found 16 sinks on two of them).
split_wide_clock_nets

# Hang each bank on a branch of its own from the free-running tree, aimed at 0.7 ns
# before the flops' mean. Earlier still would take from the enable and address paths into the
# banks what the read path gains. (Lane route 2: a search over every clock buffer hung row 0 on the
# bilinear stage's gated clock, which the equivalence check caught; a later ECO that moved it to a
# trunk net 698 um away delayed that net's subtree and cost hold. The branch now starts beside its
# tap, which gains one pin.)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set flop_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && [get_property [get_cells -of_objects $pin] ref_name] ni $::env(MACROS)} {
    lappend flop_arrivals $arrival
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
set bank_groups {}
foreach iterm $bank_clock_pins {
  regexp {u_bank_([01]_[01])} [[$iterm getInst] getName] -> bank
  dict lappend bank_groups $bank $iterm
}
foreach line [hang_bank_branches $bank_groups [expr {$flop_mean - 0.7}]] {
  puts $line
}
detailed_placement

# the branches' arrivals at the bank pins after legalization
estimate_parasitics -placement
foreach iterm $bank_clock_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "Bank clock pin %s on %s: %.3f ns, flops' mean %.3f ns" [get_full_name $pin] \
    [[$iterm getNet] getName] [get_property $pin arrival_max_rise] $flop_mean]
}

# Time against the tree: port budgets now follow the mean arrival at the registers.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
estimate_parasitics -placement
report_clock_arrivals clk $reports/5_cts_clock_before_repair.txt
report_worst_slack -max
report_worst_slack -min

# repair setup, then hold with a margin, at both corners
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# Repair setup with a margin of 0.3 ns, because global routes read the clock and data wires round
# the banks as detours that the placement estimate misses (lane route 3: -0.778 ns after repair at
# global route without the margin, -0.526 ns with it).
repair_timing -setup -setup_margin 0.3 -verbose

# strip rebuffer strings, then finish without new buffers
if {[remove_rebuffer_chains]} {
  repair_timing -setup -skip_buffering -verbose
}
repair_timing -hold -hold_margin 0.08 -verbose

# count the hold buffers
set hold_count 0
set hold_area 0.0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]] && [string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

# legalize and check
detailed_placement
check_placement -verbose
global_connect
check_supplies

# report the tree and the slack at both corners
estimate_parasitics -placement
set arrivals [report_clock_arrivals clk $reports/5_cts_clock.txt]
report_clock_skew -scenes slow > $reports/5_cts_skew.rpt
report_clock_skew -scenes fast >> $reports/5_cts_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/5_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/5_cts_hold.rpt
set lines {}
foreach scene {slow fast} {
  lappend lines [format "setup at %s: WNS %.3f ns, TNS %.3f ns" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  lappend lines [format "hold at %s: WNS %.3f ns, TNS %.3f ns" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
lappend lines [format "hold buffers: %d, %.0f um2, %.2f%% of the cell area of %.0f um2" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
set summary [open $reports/5_cts_summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

report_design_area
write_db $::env(BUILD_DIR)/5_cts.odb
