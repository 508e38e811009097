# Top clock tree

source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/aw_top/insertion.tcl
source $::env(FLOW_DIR)/common/repair.tcl

# read the lane's view of each corner
foreach corner [sta::scenes] {
  read_liberty -corner $corner $::env(LANE_VIEWS)/aw_lane_$corner.lib
}
read_db $::env(BUILD_DIR)/4_place.odb
source $::env(FLOW_DIR)/common/constraints.tcl
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]

set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78

# Clock the top's registers at a mean of 4.6 ns at the slow corner. Flat timing takes late arrivals
# derated by 5% against its limit of 5.1 ns, and found the latest top register 0.185 ns after a
# mean of 4.8 ns, at 5.234 ns (Runs, Flat timing, routed views): 1.05 x (4.6 + 0.185) = 5.02 ns.
# The memories are clocked 0.5 ns earlier, which moves that time from their address paths to their
# read paths.
set flop_target 4.6
set memory_target 4.1

# Aim the top's own taps 40 ps early, because their leaf trees leave a tail of late flops.
set tap_target [expr {$flop_target - 0.04}]

set lane_latency [lane_latency]
foreach corner {slow fast} {
  puts [format "Lane insertion from its %s view: %.3f to %.3f ns" $corner \
    [dict get $lane_latency $corner min] [dict get $lane_latency $corner max]]
}
# Aim each lane's latest register at 4.7 ns by the view's latency. The first trunk aimed it at 5.0
# ns, and flat timing then found the latest lane register at 5.342 ns against the limit of 5.1 ns
# (Runs, Flat timing, routed views): the check takes late arrivals derated by 5%, and the routed
# lane's latest register lies about 0.09 ns past its view's latency. 1.05 x (4.7 + 0.09) = 5.03 ns.
# The lane's own tree spreads wider than the 4.6 to 5.0 ns window, so its earliest registers fall
# below the window.
set lane_aim [expr {[info exists ::env(LANE_AIM)] ? $::env(LANE_AIM) : 4.7}]
set lane_target [expr {$lane_aim - [dict get $lane_latency slow max]}]
puts [format "Lane clock pins aimed at %.3f ns, so that the lanes' latest registers are clocked at %.2f ns" \
  $lane_target $lane_aim]

# find the lanes, memories, clock gates and flops on clk
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set lanes {}
set memories {}
set gates {}
set flops {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "aw_lane"} {
    lappend lanes $iterm
  } elseif {[$master isBlock]} {
    lappend memories $iterm
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    lappend gates $iterm
  } else {
    lappend flops $iterm
  }
}
set by_x {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}}
set lanes [lsort -command $by_x $lanes]
puts "Clock sinks on clk: [llength $lanes] lanes, [llength $memories] memories, [llength $gates] clock gates, [llength $flops] flops"
if {[llength $lanes] != 4} {
  error "expected four lanes on clk, found [llength $lanes]"
}

# list the flops behind each clock gate
proc gated_flops {gate_iterm} {
  set names {}
  foreach iterm [[[[$gate_iterm getInst] findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $names
}

# take every sink off the port's net
foreach iterm [concat $lanes $memories $gates $flops] {
  $iterm disconnect
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Nodes of the trunk, as {net x y}, from which the register taps may branch.
set nodes {}

# Put a buffer on a net at a point in microns, drive a new net from it and return that net. The
# net's name differs from the buffer's, since a SPEF reader takes NAME:1 for a pin of instance NAME.
proc add_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

# Run a line of trunk buffers from one point to another, first vertically and then horizontally,
# no more than one step apart, and return the net of the last buffer.
set trunk_cell sg13g2_buf_16
set trunk_step 300.0
proc buffer_line {net from to name} {
  global trunk_cell trunk_step nodes
  lassign $from x1 y1
  lassign $to x2 y2
  set length [expr {abs($y2 - $y1) + abs($x2 - $x1)}]
  set count [expr {max(1, int(ceil($length / $trunk_step)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    if {$along <= abs($y2 - $y1)} {
      set x $x1
      set y [expr {$y1 + ($y2 > $y1 ? $along : -$along)}]
    } else {
      set x [expr {$x1 + ($x2 > $x1 ? 1 : -1) * ($along - abs($y2 - $y1))}]
      set y $y2
    }
    set net [add_buffer $trunk_cell ${name}_$index $net $x $y]
    lappend nodes [list $net $x $y]
  }
  return $net
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [um $x] [um $y]]
}

proc box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Put the root buffer below the clk pin, under any memory that the pin sits on.
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_y [expr {[um [$pin_box yMin]] - 2 * $row_height}]
foreach iterm $memories {
  lassign [box_um [$iterm getInst]] x1 y1 x2 y2
  if {$root_x > $x1 && $root_x < $x2} {
    set root_y [expr {min($root_y, $y1 - 3 * $row_height)}]
  }
}
set root_net [add_buffer sg13g2_buf_16 clock_root $clock_net $root_x $root_y]
lappend nodes [list $root_net $root_x $root_y]
puts [format "Clock root at (%.2f, %.2f) um" $root_x $root_y]

# Split the trunk over the channels between lanes 0 and 1 and between lanes 2 and 3, just above the
# lanes, so that every lane's clk pin lies at the same distance from the root.
set lane_top [lindex [box_um [[lindex $lanes 0] getInst]] 3]
set trunk_y [expr {$lane_top + 4 * $row_height}]
set lane_nets {}
foreach side {west east} pair {{0 1} {2 3}} {
  lassign $pair first second
  set split_x [expr {([lindex [box_um [[lindex $lanes $first] getInst]] 2] + [lindex [box_um [[lindex $lanes $second] getInst]] 0]) / 2}]
  set split_net [buffer_line $root_net [list $root_x $root_y] [list $split_x $trunk_y] clock_trunk_$side]
  foreach index $pair {
    lassign [iterm_xy [lindex $lanes $index]] pin_x pin_y
    set net [buffer_line $split_net [list $split_x $trunk_y] [list $pin_x $trunk_y] clock_lane$index]
    [lindex $lanes $index] connect $net
    dict set lane_nets $index $net
  }
}

# Keep register taps off the lanes' last nets, whose padding would move them too.
set trunk_nodes {}
foreach node $nodes {
  if {[lindex $node 0] ni [dict values $lane_nets]} {
    lappend trunk_nodes $node
  }
}
set nodes $trunk_nodes

# Group the flops and clock gates into clusters half a lane step wide, flops and gates apart, and
# give each memory a cluster of its own.
set lane_step [expr {[lindex [box_um [[lindex $lanes 1] getInst]] 0] - [lindex [box_um [[lindex $lanes 0] getInst]] 0]}]
set cluster_width [expr {$lane_step / 2}]
set clusters {}
foreach kind {flops gates} {
  foreach iterm [set $kind] {
    set bin [expr {int([lindex [iterm_xy $iterm] 0] / $cluster_width)}]
    dict lappend clusters ${kind}_$bin $iterm
  }
}
foreach iterm $memories {
  dict set clusters memory_[[$iterm getInst] getName] [list $iterm]
}

# Branch each cluster from the nearest trunk node with room on its net, through a line of
# buffers to a tap at its centre. Padding goes in front of the tap buffer later, or in front of
# each clock gate, whose own leaf trees differ too much to share one padding.
set taps {}
set leaf_nets {}
dict for {name iterms} $clusters {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  if {[string match memory_* $name]} {
    set y [expr {[lindex [box_um [[lindex $iterms 0] getInst]] 1] - 3 * $row_height}]
  }
  set best {}
  set best_distance 1e12
  foreach node $nodes {
    lassign $node net node_x node_y
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {[llength [$net getITerms]] < 4 && $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  lassign $best net node_x node_y
  set tap_name [string map {. _ / _} clock_tap_$name]
  set line_net [buffer_line $net [list $node_x $node_y] [list $x $y] ${tap_name}_line]
  set tap_net [add_buffer $trunk_cell $tap_name $line_net $x $y]
  foreach iterm $iterms {
    $iterm connect $tap_net
  }
  lappend leaf_nets [$tap_net getName]
  if {[string match gates_* $name]} {
    foreach iterm $iterms {
      set gate [$iterm getInst]
      dict set taps [string map {. _ / _ \\ {} [ _ ] _} gate_[$gate getName]] \
        [dict create buffer $gate input CLK sinks [gated_flops $iterm] target $tap_target]
    }
  } else {
    set sinks [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    set target [expr {[string match memory_* $name] ? $memory_target : $tap_target}]
    dict set taps $name [dict create buffer [$block findInst $tap_name] input A sinks $sinks target $target]
  }
  puts [format "Cluster %s: %d sinks, tap at (%.1f, %.1f) um, branched %.0f um from the trunk" \
    $name [llength $iterms] $x $y $best_distance]
}

# Give each lane's last trunk buffer a tap entry, so that padding treats the lanes alike.
dict for {index net} $lane_nets {
  set driver [[$net getFirstOutput] getInst]
  set pin [[lindex $lanes $index] getInst]
  dict set taps lane$index [dict create buffer $driver input A sinks [list [$pin getName]/clk] target $lane_target]
}

# build the leaf trees under the taps, the clock gates and apb_clk
foreach iterm $gates {
  lappend leaf_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
set bus_net [[$block findBTerm apb_clk] getNet]
lappend leaf_nets [$bus_net getName]
foreach iterm [$bus_net getITerms] {
  set gclk [[$iterm getInst] findITerm GCLK]
  if {$gclk ne "NULL"} {
    lappend leaf_nets [[$gclk getNet] getName]
  }
}
detailed_placement

# Pass the names as one plain string, since a name with brackets would keep its list quoting.
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none -repair_clock_nets

# Split the roots that the builder left wider than the fanout limit (the top's sign-off run found
# 16 sinks on two of them).
split_wide_clock_nets
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give the mean insertion of a tap's sinks at a corner, midway between early and late.
proc tap_mean {tap corner} {
  set total 0.0
  foreach name [dict get $tap sinks] {
    set pin [get_pins $name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + [sta::time_sta_ui [dict get $times clk $corner]]}]
  }
  return [expr {$total / [llength [dict get $tap sinks]]}]
}

# Pad each tap in front of its tap buffer until its sinks' mean insertion meets its target. The
# first round puts in most of the delay with delay cells, since a long chain of buffers spreads
# out in legalization and its routed delay then strays from the estimate. Later rounds trim with
# buffers.
set delay_cell sg13g2_dlygate4sd3_1
set delay_cell_delay 0.55
set pad_cell sg13g2_buf_2
set pad_delay 0.105
set pads {}
for {set round 1} {$round <= 4} {incr round} {
  sta::worst_slack_cmd max
  set changed 0
  set measured {}
  dict for {name tap} $taps {
    dict set measured $name [tap_mean $tap slow]
  }
  dict for {name tap} $taps {
    set mean [dict get $measured $name]
    set extra [expr {[dict get $tap target] - $mean}]
    set delay_cells [expr {$round == 1 && $extra > 0 ? int($extra / $delay_cell_delay) : 0}]
    set count [expr {round(($extra - $delay_cells * $delay_cell_delay) / $pad_delay)}]
    set current [expr {[dict exists $pads $name] ? [llength [dict get $pads $name]] : 0}]
    puts [format "Round %d, %s: mean %.3f ns against %.3f, %d pads, %d delay cells and %+d buffers" \
      $round $name $mean [dict get $tap target] $current $delay_cells $count]
    if {$delay_cells == 0 && $count == 0} {
      continue
    }
    set changed 1
    set buffer [dict get $tap buffer]
    set pin [dict get $tap input]
    lassign [$buffer getLocation] x y
    set masters [concat [lrepeat $delay_cells $delay_cell] [lrepeat [expr {max(0, $count)}] $pad_cell]]
    foreach master $masters {
      set input [[$buffer findITerm $pin] getNet]
      set pad_name clock_pad_${name}_$current
      incr current
      set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] $pad_name]
      set net [odb::dbNet_create $block ${pad_name}_out]
      $net setSigType CLOCK
      [$buffer findITerm $pin] disconnect
      [$pad findITerm A] connect $input
      [$pad findITerm X] connect $net
      [$buffer findITerm $pin] connect $net
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      dict lappend pads $name $pad
    }

    # take out the pads nearest the tap when the tap is late
    for {set index 0} {$index < -$count && [dict exists $pads $name] && [llength [dict get $pads $name]]} {incr index} {
      set pad [lindex [dict get $pads $name] end]
      dict set pads $name [lrange [dict get $pads $name] 0 end-1]
      set input [[$pad findITerm A] getNet]
      set output [[$pad findITerm X] getNet]
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      odb::dbInst_destroy $pad
      foreach iterm $loads {
        $iterm connect $input
      }
      odb::dbNet_destroy $output
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Time against the tree: port budgets now follow the mean arrival at the registers.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Keep the gaps to the neighbours in the database, since the later stages read the SDC before their
# parasitics, and the tree's mean would then come out short.
odb::dbStringProperty_create $block neighbour_gaps $::neighbour_gaps

# repair setup, then hold with a margin, at both corners
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -setup -verbose
repair_timing -hold -hold_margin 0.08 -verbose

# legalize and check
detailed_placement
check_placement -verbose
global_connect
check_supplies

# count the hold buffers and the tree
set hold_count 0
set hold_area 0.0
set tree_count 0
set tree_area 0.0
set cell_area 0.0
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
  if {[regexp {^(clock_|clkbuf_|clkload)} [$inst getName]]} {
    incr tree_count
    set tree_area [expr {$tree_area + $area}]
  }
}

# report insertion at the flops, memories, lanes and port registers
estimate_parasitics -placement
report_insertion $lane_latency $reports/5_cts_clock.txt
report_clock_skew -scenes slow > $reports/5_cts_skew.rpt
report_clock_skew -scenes fast >> $reports/5_cts_skew.rpt

# report the slack at both corners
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
lappend lines [format "clock tree: %d buffers, %.0f um2" $tree_count $tree_area]
lappend lines [format "hold buffers: %d, %.0f um2, %.2f%% of the cell area of %.0f um2" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
set summary [open $reports/5_cts_summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

report_design_area
write_db $::env(BUILD_DIR)/5_cts.odb
