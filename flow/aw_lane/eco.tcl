# Lane post-route ECO

source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/clock_taps.tcl
source $::env(FLOW_DIR)/common/delay_cells.tcl
read_db $::env(BUILD_DIR)/6_final.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl

set reports $::env(BUILD_DIR)/reports
set scratch $::env(ECO_DIR)
file mkdir $reports $scratch
set block [ord::get_db_block]

# Extract once at nominal, then time slow with capacitance up 12% and fast with it down 12%, as
# sign-off does. The flow's final report reads the nominal file at both corners, so it is 0.8 ns
# optimistic on setup at slow and optimistic on hold at fast.
proc extract_both_corners {prefix} {
  global platform_dir
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $prefix.spef
  set source [open $prefix.spef]
  set text [read $source]
  close $source
  foreach corner {slow fast} unit {1.12 0.88} {
    set spef [open ${prefix}_$corner.spef w]
    puts -nonewline $spef [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF"]
    close $spef
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Count a driver's loads without antenna diodes, which sign-off counts as capacitance and not as
# fanout.
proc logic_fanout {pin} {
  set loads 0
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==input"] {
    if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  return $loads
}

# count the distinct pins that break each limit at either corner
proc count_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [utl::teeStringEnd]
  set pins {slew {} capacitance {} fanout {}}
  set check ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> found]} {
      set check $found
    } elseif {$check ne "" && [regexp {^(\S+)\s+([\d.]+)\s.*\(VIOLATED\)} $line -> pin limit]} {
      if {$check ne "fanout" || [logic_fanout $pin] > $limit} {
        dict lappend pins $check $pin
      }
    }
  }
  return [lmap check {slew capacitance fanout} {llength [lsort -unique [dict get $pins $check]]}]
}

proc timing_figures {} {
  set figures {}
  foreach scene {slow fast} {
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
  }
  return [concat $figures [count_violators]]
}

# time the routed lane as it stands
extract_both_corners $scratch/6_final
set before [timing_figures]
puts "Before the ECO: $before"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_electrical_before.rpt

# Pass the routed lane through unchanged when it needs nothing: every slack met at both corners on
# the scaled extraction, no slew, capacitance or fanout miss, and every bank on the free clock.
set needs {}
foreach bank {0_0 0_1 1_0 1_1} {
  if {![on_free_clock [$block findInst bank_clock_buffer_$bank]]} {
    lappend needs "bank $bank on a gated clock"
  }
}
# ECO_HOLD_TARGET raises the hold target above zero, to try the patch path on a clean lane.
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0.0}]
proc timing_misses {figures hold_target} {
  set misses {}
  foreach {label figure target} [list "setup at slow" [lindex $figures 0] 0.0 "hold at slow" [lindex $figures 2] $hold_target \
                                   "setup at fast" [lindex $figures 4] 0.0 "hold at fast" [lindex $figures 6] $hold_target] {
    if {$figure < $target} {
      lappend misses [format "%s %.3f ns" $label $figure]
    }
  }
  foreach label {slew capacitance fanout} count [lrange $figures 8 10] {
    if {$count > 0} {
      lappend misses "$count $label misses"
    }
  }
  return $misses
}
lappend needs {*}[timing_misses $before $hold_target]
# ECO_APPLY=0 passes the lane through too, and reports what the patch would mend.
if {![llength $needs] || !$::env(ECO_APPLY)} {
  foreach suffix {odb def v spef _slow.spef _fast.spef} {
    set dot [expr {[string index $suffix 0] eq "_" ? "" : "."}]
    file copy -force $::env(BUILD_DIR)/6_final$dot$suffix $::env(BUILD_DIR)/7_eco$dot$suffix
  }
  foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 3 \
      > $reports/7_eco_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 3 \
      > $reports/7_eco_hold_$scene.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_electrical.rpt
  set lines [list "parasitics: extracted with IHP_rcx_patterns.rules, capacitance x1.12 at slow and x0.88 at fast" \
    [expr {[llength $needs] ? "ECO not applied (ECO_APPLY=0), needed for: [join $needs {; }]; 7_eco is 6_final unchanged" : "no ECO needed: 7_eco is 6_final unchanged"}] \
    [format "setup WNS %.3f ns at slow, %.3f ns at fast; hold WNS %.3f ns at slow, %.3f ns at fast" \
      [lindex $before 0] [lindex $before 4] [lindex $before 2] [lindex $before 6]] \
    "slew, capacitance, fanout misses: [lrange $before 8 10]"]
  set summary [open $reports/7_eco_summary.txt w]
  puts $summary [join $lines \n]
  close $summary
  puts [join $lines \n]
  exit
}
puts "ECO needed for: [join $needs {; }]"

# note each cell and each net's pins, to find what the edits touch
set old_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set old_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set old_nets [$net getName] [net_pins $net]
  }
}

# Start incremental global routing before any edit, so that only the changed nets get new global
# routes and every other wire stays as routed. Any edit before it, even a resize, crashes the
# router's net callback (signal 11 in GlobalRouter::addDirtyNet).
remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# A bank on a gated clock is the tree stage's to fix, with the whole route after it.
foreach bank {0_0 0_1 1_0 1_1} {
  if {![on_free_clock [$block findInst bank_clock_buffer_$bank]]} {
    error "bank $bank hangs on a gated clock: rebuild the lane from its tree stage"
  }
}

# Repair setup on the extracted parasitics by sizing and pin swaps, since a net with extracted
# wires cannot be buffered (RSZ-0075).
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose

# Mend hold with delay cells in front of the endpoints, in two rounds. The resizer's own hold and
# slew repair is left out, because with incremental routing started it reads each net that it
# changes from global routes that do not exist yet (RSZ-0074).
set delay_cells [insert_hold_delay_cells [expr {max(0.03, $hold_target)}] 0.3 hold_eco]
incr delay_cells [insert_hold_delay_cells 0.0 0.3 hold_eco_2]

# Legalize new and resized cells only, with every other cell locked where it stands.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $old_cells $name]} {
    continue
  }
  if {[lindex [dict get $old_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# count the cells added, removed, resized and moved
set added 0
set resized 0
set moved 0
set touched_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name]} {
    incr added
    lappend touched_cells $inst
    continue
  }
  lassign [dict get $old_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    lappend touched_cells $inst
  } elseif {[list $x $y] ne [$inst getLocation]} {
    incr moved
    lappend touched_cells $inst
  }
}
set removed 0
dict for {name cell} $old_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "Cells added $added, removed $removed, resized $resized, moved $moved"

# note every net whose pins changed or moved
set touched_nets [dict create]
foreach inst $touched_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched_nets $name]} {
    continue
  }
  if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]} {
    dict set touched_nets $name $net
  }
}
puts "Nets touched [dict size $touched_nets]"

# Drop every signal wire and route the whole lane again in detail on the kept global routes. Kept
# wires end in the router's own patches at the banks' pins, which lie off the track grid, and an
# incremental detailed route rejects them (DRT-1010, lane route 4). A new global route of every
# net cost 0.14 ns of setup at slow on a patch of 6 cells, the kept one 0.01 ns.
global_route -end_incremental
set unwired 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "Wires dropped $unwired"
# route in detail and repair what antennas the new routes break
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 40
check_placement -verbose
detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
}

# Fill with plain cells only, because the decap cells break Metal1 spacing next to routes.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies

utl::teeStringBegin
check_antennas -report_file $reports/7_eco_antenna.rpt
set antenna_messages [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $antenna_messages -> antenna_nets]} {
  set antenna_nets 0
}

# write the database, layout and netlist before extraction, which drops the router's patches
write_db $::env(BUILD_DIR)/7_eco.odb
write_def $::env(BUILD_DIR)/7_eco.def
write_verilog $::env(BUILD_DIR)/7_eco.v

# time the patched lane on its own extracted wires
extract_both_corners $::env(BUILD_DIR)/7_eco
set after [timing_figures]
puts "After the ECO: $after"
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $reports/7_eco_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $reports/7_eco_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_electrical.rpt

# sum up against the routed lane
set drc [open $reports/7_eco_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
set labels {
  "setup WNS at slow (ns)" "setup TNS at slow (ns)" "hold WNS at slow (ns)" "hold TNS at slow (ns)"
  "setup WNS at fast (ns)" "setup TNS at fast (ns)" "hold WNS at fast (ns)" "hold TNS at fast (ns)"
  "slew violations" "capacitance violations" "fanout violations"
}
set lines [list "parasitics: extracted with IHP_rcx_patterns.rules, capacitance x1.12 at slow and x0.88 at fast" \
  [format "%-26s %10s %10s" "" 6_final 7_eco]]
foreach label $labels old $before new $after {
  if {[string is integer $old]} {
    lappend lines [format "%-26s %10d %10d" $label $old $new]
  } else {
    lappend lines [format "%-26s %10.3f %10.3f" $label $old $new]
  }
}
lappend lines \
  "router violations: $router_violations" \
  "antenna violations: $antenna_nets nets" \
  "cells added $added, removed $removed, resized $resized, moved $moved" \
  "nets touched: [dict size $touched_nets], every signal net routed again on its global route"
set summary [open $reports/7_eco_summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

# Fail the stage when the patched lane still misses a target, so that no later stage reads it.
set left [timing_misses $after $hold_target]
if {$router_violations > 0} {
  lappend left "$router_violations router violations"
}
if {$antenna_nets > 0} {
  lappend left "$antenna_nets antenna nets"
}
if {[llength $left]} {
  error "the patched lane still misses: [join $left {; }]"
}
