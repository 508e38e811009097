# Top routing

source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl

# read the lane's view of each corner
foreach corner [sta::scenes] {
  read_liberty -corner $corner $::env(LANE_VIEWS)/aw_lane_$corner.lib
}
read_db $::env(BUILD_DIR)/5_cts.odb
set ::clock_tree_built 1
set ::env(NEIGHBOUR_GAPS) [[odb::dbStringProperty_find [ord::get_db_block] neighbour_gaps] getValue]
source $::env(FLOW_DIR)/common/constraints.tcl

set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# Size up the buffer of each output whose pin stands over a memory, because its wire has to climb
# round the memory. On top route 8 the wire of apb_prdata[0], over the weight memory, came out at
# 326 fF after detailed routing, against 300 fF for its sg13g2_buf_1, where global routing had
# left it within the repair's margin.
set memory_spans {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend memory_spans [list [$box xMin] [$box xMax]]
  }
}
set port_driver_master [[ord::get_db] findMaster sg13g2_buf_4]
set sized 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set over 0
  foreach span $memory_spans {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      set over 1
    }
  }
  set driver [$net getFirstOutput]
  if {!$over || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
    $inst swapMaster $port_driver_master
    incr sized
  }
}
puts "Output buffers sized up under memories: $sized"

# The lane's abstract has no antenna values, so no repair here sees the wires that cross its edge.
# Put a diode beside each lane input and beside each gate of the top that a lane drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set guarded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "aw_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      dict set guarded [$inst getName]/[[$iterm getMTerm] getName] [list $net [$iterm getAvgXY]]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {[$load isInputSignal] && ![[$gate getMaster] isBlock]} {
          dict set guarded [$gate getName]/[[$load getMTerm] getName] [list $net [$load getAvgXY]]
        }
      }
    }
  }
}

# The memories' LEFs give each input a cumulative ratio of its own inside the macro (70 on the
# address pins), which OpenROAD's antenna checker leaves out and the kit's deck counts. Top route 6
# passed the checker at 160 on a coefficient memory address net that the deck, with its diode
# counted from the layer that joins it, read at 230 against 200. Guard every memory input that
# logic drives, ties aside.
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      dict set guarded [$inst getName]/[[$iterm getMTerm] getName] [list $net [$iterm getAvgXY]]
    }
  }
}

set count 0
dict for {pin entry} $guarded {
  lassign $entry net xy
  lassign $xy found x y
  set diode [odb::dbInst_create $block $diode_master lane_diode_$count]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr count
}
puts "Lane boundary and memory input diodes: $count"
detailed_placement
global_connect
check_placement -verbose

# Route signals on Metal2 to TopMetal1, which the floorplan blocks over the lanes, with room left
# on the crowded lower layers.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
utl::teeStringBegin
global_route -congestion_iterations 50 -verbose -congestion_report_file $reports/6_route_congestion.rpt
set route_messages [utl::teeStringEnd]
if {![regexp {\nTotal\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_messages \
  -> resource demand usage horizontal vertical overflow]} {
  error "global_route printed no congestion table"
}

# time on the global routes
estimate_parasitics -global_routing

# Measure the gaps to the neighbours again on the global routes, which bring the tree's mean at
# the fast corner within 0.04 ns of its extracted value (0.10 ns at placement in top route 8),
# and keep them for the final stage.
set ::neighbour_gaps [neighbour_gaps]
set_stream_budgets $::stream_reference {*}$::neighbour_gaps
[odb::dbStringProperty_find $block neighbour_gaps] setValue $::neighbour_gaps

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/6_global_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 3 \
  > $reports/6_global_route_hold.rpt
set lines [list \
  "lane boundary and memory input diodes: $count" \
  "global route: usage $usage%, overflow $overflow (horizontal $horizontal, vertical $vertical)"]
foreach scene {slow fast} {
  foreach side {max min} check {setup hold} {
    lappend lines [format "%s at %s, global-route parasitics: WNS %.3f ns, TNS %.3f ns" $check $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
set summary [open $reports/6_global_route_summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

# Stop before the long detailed route when the global route is already lost.
if {$overflow > 0} {
  error "global route overflows by $overflow, see $reports/6_route_congestion.rpt"
}

# Repair slew, load, setup and hold on the global routes, which the diodes and real wires have
# moved, and route the changes. Slew takes a margin of 40%, because the memories' inputs allow less
# at the typical corner than at the slow one, only those two corners are loaded here, and routed
# wires come out longer than these estimates: the top's first routed sign-off run found 5 memory
# data pins over the slow limit with no margin, and a later one an address pin at 0.610 ns against
# 0.595 ns with 25%. Top route 5, at 40% and 10%, still left a coefficient memory address pin at
# 0.609 ns and a mark memory output at 66.4 fF against 64 fF, each on a two-pin net along the
# crowded band under the memories, so both margins are now wider. The first run also found the
# fit's y multiplier 0.352 ns short of setup.
#
# Hold on the stream and mark outputs is repaired against a gap 0.25 ns wider than measured. On
# top route 8 the global routes put the egress registers' clock 0.17 ns later at fast than the
# extraction did (1.983 against 1.814 ns) and the gap came out 0.033 ns short, so sign-off found
# warped out 0.086 ns short of hold where this stage had seen it pass by 0.132 ns.
lassign $::neighbour_gaps input_gap output_gap
set_stream_budgets $::stream_reference $input_gap [expr {$output_gap + 0.25}]
global_route -start_incremental
repair_design -slew_margin 55 -cap_margin 35
repair_timing -setup -setup_margin 0.2 -verbose
repair_timing -hold -hold_margin 0.1 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_route_congestion_repaired.rpt
set_stream_budgets $::stream_reference {*}$::neighbour_gaps
estimate_parasitics -global_routing
set lines {}
foreach scene {slow fast} {
  lappend lines [format "hold at %s after repair, global-route parasitics: WNS %.3f ns, TNS %.3f ns" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
set summary [open $reports/6_global_route_summary.txt a]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

# repair antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose

# route in detail
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1

# repair the antennas that detailed routing left, then route the new diodes in
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  check_placement -verbose
  detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1
}
write_db $::env(BUILD_DIR)/6_route.odb
