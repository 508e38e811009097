# Lane clock tree

source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/arrivals.tcl
source $::env(FLOW_DIR)/common/repair.tcl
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

# Hang the banks of each band on the tree net that reaches them about 0.9 ns before the flops'
# mean, which leaves them some 0.7 ns early behind their own buffer. Earlier still would take
# from the enable and address paths into the banks what the read path gains.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set flop_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && [get_property [get_cells -of_objects $pin] ref_name] ni $::env(MACROS)} {
    lappend flop_arrivals $arrival
  }
}
set target [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals] - 0.9}]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set bands {}
foreach iterm $bank_clock_pins {
  regexp {u_bank_([01])_[01]} [[$iterm getInst] getName] -> row
  dict lappend bands $row $iterm
}
dict for {row iterms} $bands {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]

  # weigh each ns off the target like 1 mm of extra wire
  set best ""
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {[llength [$net getITerms]] >= 8} {
      continue
    }
    lassign [$inst getLocation] buffer_x buffer_y
    set distance [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double($dbu)}]
    set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    set score [expr {abs($arrival - $target) + $distance / 1000.0}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net $arrival $distance]
    }
  }
  lassign $best score tap_net arrival distance

  set buffer [odb::dbInst_create $block $buffer_master bank_clock_buffer_$row]
  set net [odb::dbNet_create $block bank_clock_$row]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Bank clock buffer %s: %d pins of row %d on %s, %.3f ns against %.3f ns, %.0f um away" \
    [$buffer getName] [llength $iterms] $row [$tap_net getName] $arrival $target $distance]
}
detailed_placement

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
repair_timing -setup -verbose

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
