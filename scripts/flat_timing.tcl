# Flat timing across the top and its lanes

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

proc fail {message} {
  puts "flat timing: FAILED: $message"
  exit 1
}

# Write one level's netlist and placement estimate from its database, then stop. This serves only
# until the routed netlists and extracted SPEF exist, and the timing run labels its results as estimates.
if {[info exists ::env(FLAT_STEP)] && $::env(FLAT_STEP) eq "netlist"} {
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro $srams {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  }
  read_db $::env(DB)
  write_verilog $::env(NETLIST)
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF)
  puts "flat timing: wrote $::env(NETLIST) and $::env(SPEF) from $::env(DB)"
  exit
}

set mode $::env(MODE)
set corner $::env(CORNER)
set parasitics $::env(PARASITICS)
set clocks $::env(CLOCKS)
if {$mode ni {func shift} || $corner ni {slow fast}} {
  fail "unknown mode $mode or corner $corner"
}
if {$parasitics ni {extracted estimated} || $clocks ni {propagated ideal}} {
  fail "parasitics must be extracted or estimated, and clocks propagated or ideal"
}
puts "flat timing: $mode mode, $corner corner, $parasitics parasitics, $clocks clocks"

# read the corner's cells and memories
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $corner] cell_lib sram_corner
read_liberty $platform_dir/lib/$cell_lib.lib
foreach macro $srams {
  read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}

# read the lane netlist once and the top that places it four times
foreach netlist [list $::env(LANE_NETLIST) $::env(TOP_NETLIST)] {
  if {![file readable $netlist]} {
    fail "cannot read the netlist $netlist"
  }
  puts "flat timing: reading $netlist"
  read_verilog $netlist
}

# Link with the warnings caught, because a missing module or pin is only a warning.
sta::redirect_string_begin
set linked [expr {![catch {link_design -no_black_boxes aw_top} message]}]
set link_messages [sta::redirect_string_end]
puts -nonewline $link_messages
if {!$linked || [regexp {(?:Warning|Error)[^\n]*} $link_messages message]} {
  fail "aw_top does not link: $message"
}

# check that every lane instance holds the lane netlist
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set instances {}
foreach cell [get_cells -quiet -filter "ref_name==aw_lane" *] {
  lappend instances [get_full_name $cell]
}
set instances [lsort $instances]
if {$instances ne $lanes} {
  fail "the top places aw_lane as {$instances}, not as {$lanes}"
}
foreach lane $lanes {
  set leaves [llength [get_cells -quiet $lane/*]]
  if {![get_property [get_cells $lane] is_hierarchical] || $leaves == 0} {
    fail "$lane is not linked to the lane netlist"
  }
  puts "flat timing: $lane linked, $leaves cells"
}

# Check each SPEF's design name before reading it, because OpenSTA reads a SPEF
# of another design with warnings only.
proc read_parasitics {file design args} {
  if {![file readable $file]} {
    fail "cannot read the SPEF $file"
  }
  set channel [open $file]
  set header [read $channel 2000]
  close $channel
  if {![regexp {\*DESIGN\s+"([^"]+)"} $header -> found] || $found ne $design} {
    fail "$file is not a SPEF of $design"
  }
  puts "flat timing: reading $file $args"
  read_spef {*}$args $file
}

# read the top's parasitics and the lane's for each instance
read_parasitics $::env(TOP_SPEF) aw_top
foreach lane $lanes {
  read_parasitics $::env(LANE_SPEF) aw_lane -path $lane
}

# Count the drivers left without parasitics. An output that drives no load,
# such as a write port's read data or a clock tree's dummy load cell, has no
# wire to extract and is passed. A driver that cannot be found again by its
# name counts as unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set loadless 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads 0
  if {[llength $net]} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {[llength $driver] && $loads == 0} {
    incr loadless
  } else {
    incr unannotated
    puts "flat timing: no parasitics on the net of $name"
  }
}
if {![regexp {Found (\d+) unannotated} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated} $annotation -> partial]
    || $listed != $unannotated + $loadless} {
  fail "cannot read the counts of report_parasitic_annotation"
}
puts "flat timing: $unannotated unannotated and $partial partially annotated nets, $loadless outputs without load"
if {$unannotated + $partial > 0} {
  fail "$unannotated nets without parasitics and $partial partly annotated"
}

# Read the mode's constraints, with the test ports held off in func. With the
# tree built, the budgets are measured from the mean arrival at the registers.
set ::env(HOLD_TEST_PORTS) [expr {$mode eq "func"}]
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp {(?:Warning|Error)[^\n]*} $sdc_messages warning]} {
  fail "$::env(SDC) does not read clean: $warning"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

set out $::env(REPORT_DIR)
file mkdir $out
set figures [open $out/figures.txt w]
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "parasitics $parasitics"
puts $figures "clocks $clocks"
puts $figures "sdc $::env(SDC)"

# sum up setup and hold
puts "flat timing: timing the whole design"
foreach {check side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  puts $figures [format "%s %.4f %.4f %d" $check $wns $tns $failing]
  puts [format "flat timing: %s WNS %.3f ns, TNS %.3f ns, %d endpoints failing" $check $wns $tns $failing]
  report_checks -path_delay $side -group_path_count 50 -sort_by_slack -format end -digits 3 > $out/${check}_endpoints.rpt
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/${check}_paths.rpt
}

# time every hop of the two buses, from the station or port register that drives it
set hops {
  rin:top>lane0 u_lane0/w_rin_*
  rin:lane0>lane1 u_lane1/w_rin_*
  rin:lane1>lane2 u_lane2/w_rin_*
  rin:lane2>lane3 u_lane3/w_rin_*
  wout:lane0>lane1 u_lane1/w_wout_*
  wout:lane1>lane2 u_lane2/w_wout_*
  wout:lane2>lane3 u_lane3/w_wout_*
  wout:lane3>top u_lane3/e_wout_*
}
file delete $out/hops.rpt
foreach {hop boundary} $hops {
  set pins [get_pins $boundary]
  foreach {check side} {hold min setup max} {
    set worst [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
    if {![llength $worst]} {
      puts $figures "hop $hop $check none 0"
      puts "flat timing: no $check path through $boundary"
      continue
    }
    set slack 1e9
    foreach path $worst {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    set failing [find_timing_paths -path_delay $side -through $pins -slack_max 0 \
      -group_path_count 10000 -endpoint_path_count 1]
    puts $figures [format "hop %s %s %.4f %d" $hop $check $slack [llength $failing]]
    puts [format "flat timing: %-16s %-5s slack %.3f ns, %d endpoints failing" $hop $check $slack [llength $failing]]
    report_checks -path_delay $side -through $pins -digits 3 >> $out/hops.rpt
  }
}

# Record early and late insertion at every flop and memory clock pin. With
# ideal clocks OpenSTA still gives each pin the delay of its unbuffered clock
# net, so nothing is recorded then.
if {$clocks eq "propagated"} {
  set latencies [open $out/latencies.txt w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach edge {rise fall} {
      set edge_time [sta::time_sta_ui [$clock time $edge]]
      foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
        set early [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
        set late [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        puts $latencies [format "%s %s %s %.4f %.4f" $name [get_full_name $pin] $cell $early $late]
      }
    }
  }
  close $latencies
}

# list the clock pins of the registers that the rin, wout and mark ports reach
set port_inputs [get_ports -filter "direction==input" {rin_* wout_* mark_*}]
set port_outputs [get_ports -filter "direction==output" {rin_* wout_* mark_*}]
set reached [concat [get_fanout -from $port_inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to $port_outputs -startpoints_only -only_cells -flat]]
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict lappend clock_pins [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}
set port_registers [open $out/port_registers.txt w]
set count 0
foreach cell $reached {
  set name [get_full_name $cell]
  if {[dict exists $clock_pins $name]} {
    foreach pin [dict get $clock_pins $name] {
      puts $port_registers $pin
      incr count
    }
    dict unset clock_pins $name
  }
}
close $port_registers
puts "flat timing: $count port register clock pins"

# Time the stream and mark ports against the neighbours' port registers, each
# neighbour a virtual clock at their arrival after the clk pin (5.0 ns at slow,
# 2.2 ns at fast) with 5% either way, as the interface states. This stands
# apart from the SDC's own budgets for these ports.
if {$mode eq "func"} {
  set arrival [dict get {slow 5.0 fast 2.2} $corner]
  set period [get_property [get_clocks clk] period]
  set neighbours {
    raster {rin_valid rin_sof rin_data*} 3.8 rin_ready 3.8
    blanker {} 0.0 {wout_valid wout_sof wout_data*} 4.2
    mark {mark_valid mark_last mark_data*} 3.3 mark_ready 3.3
  }
  foreach {side inputs input_budget outputs output_budget} $neighbours {
    set clock neighbour_$side
    create_clock -name $clock -period $period
    set_clock_latency -min [expr {0.95 * $arrival}] [get_clocks $clock]
    set_clock_latency -max [expr {1.05 * $arrival}] [get_clocks $clock]
    set_clock_uncertainty -setup 0.25 [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
    if {[llength $inputs]} {
      set_input_delay -add_delay -clock $clock -max $input_budget [get_ports $inputs]
      set_input_delay -add_delay -clock $clock -min 0.0 [get_ports $inputs]
    }
    set_output_delay -add_delay -clock $clock -max $output_budget [get_ports $outputs]
    set_output_delay -add_delay -clock $clock -min 0.0 [get_ports $outputs]
  }
  puts [format "flat timing: neighbours' port registers at %.3f ns, %.3f to %.3f ns with 5%%" \
    $arrival [expr {0.95 * $arrival}] [expr {1.05 * $arrival}]]
  puts $figures [format "neighbour_arrival %.4f" $arrival]
  file delete $out/neighbours.rpt
  foreach {name clock direction} {
    raster_in neighbour_raster from rin_ready neighbour_raster to
    wout neighbour_blanker to
    mark_in neighbour_mark from mark_ready neighbour_mark to
  } {
    foreach {check side} {setup max hold min} {
      set worst [find_timing_paths -$direction [get_clocks $clock] -path_delay $side -group_path_count 1]
      if {![llength $worst]} {
        puts $figures "neighbour $name $check none 0"
        puts "flat timing: no $check path $direction $clock"
        continue
      }
      set slack [get_property [lindex $worst 0] slack]
      set failing [find_timing_paths -$direction [get_clocks $clock] -path_delay $side -slack_max 0 \
        -group_path_count 10000 -endpoint_path_count 1]
      puts $figures [format "neighbour %s %s %.4f %d" $name $check $slack [llength $failing]]
      puts [format "flat timing: %-10s %-5s against the neighbours, slack %.3f ns, %d endpoints failing" \
        $name $check $slack [llength $failing]]
      report_checks -$direction [get_clocks $clock] -path_delay $side -digits 3 >> $out/neighbours.rpt
    }
  }
}

puts $figures "complete"
close $figures
puts "flat timing: wrote $out"
