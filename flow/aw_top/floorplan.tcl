# Top floorplan

source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl

# read the lane's view of each corner
foreach corner [sta::scenes] {
  read_liberty -corner $corner $::env(LANE_VIEWS)/aw_lane_$corner.lib
}

# read the kit, the lane abstract and the netlist
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $sram_dir/lef/$macro.lef
}
read_lef $::env(LANE_VIEWS)/aw_lane.lef
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design aw_top
source $::env(FLOW_DIR)/common/constraints.tcl

# count the synthesized cells
puts "Synthesized netlist, with buffers"
report_cell_usage
report_design_area

# spread the tie cells, then drop the synthesis buffers
repair_tie_fanout [get_full_name [lindex [get_lib_cells */sg13g2_tielo] 0]]/L_LO
repair_tie_fanout [get_full_name [lindex [get_lib_cells */sg13g2_tiehi] 0]]/L_HI
remove_buffers
puts "Synthesized netlist, without buffers"
report_cell_usage
report_design_area

# Swap every flop for its scan twin here, because scan_replace crashes once the grid exists.
# Only flops have a scan data pin: the clock gates' SCE keeps its test enable from the RTL.
scan_replace
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
    $enable connect $scan_enable
    incr scan_flops
  }
}
puts "Scan flops: $scan_flops, enables on scan_en, chains stitched after global placement"

# sort the instances into own cells, memories and lanes
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set memory_area 0.0
set cells 0
set lanes {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "aw_lane"} {
    lappend lanes $inst
  } elseif {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
    if {[regexp {^(u_mark_mem|u_weight_mem|u_coef_mem)[./]u_macro$} [$inst getName] -> memory]} {
      dict set memories $memory $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
set lane_names [lmap inst $lanes {$inst getName}]
if {$lane_names ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  error "expected lanes u_lane0 to u_lane3, found $lane_names"
}
if {[dict size $memories] != 3} {
  error "expected memories u_mark_mem, u_weight_mem and u_coef_mem, found [dict keys $memories]"
}
puts [format "Own cells: %d, %.0f um2; memories %.0f um2" $cells $cell_area $memory_area]

proc size_um {inst axis} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$axis eq "x"} {
    return [expr {double([$master getWidth]) / $dbu}]
  }
  return [expr {double([$master getHeight]) / $dbu}]
}

# Size the die from the lane row and a strip as tall as the coefficient memory and its pin band.
set site_width 0.48
set row_height 3.78
set margin 40.0
set channel 40.0
set margin_y $row_height

# Leave 32 rows (121 um) under the coefficient memory for its bottom-edge pins and the buses that pass
# beneath it, since with 16 rows global routing overflowed there and detoured nets around the lanes.
set band_rows 32
set lane_width [size_um [lindex $lanes 0] x]
set lane_height [size_um [lindex $lanes 0] y]
set coef_height [size_um [dict get $memories u_coef_mem] y]
set die_width [expr {2 * $margin + 4 * $lane_width + 3 * $channel}]
set core_rows [expr {int(ceil(($lane_height + $coef_height) / $row_height)) + $band_rows}]
set die_height [expr {$core_rows * $row_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $margin_y $die_width [expr {$die_height - $margin_y}]]
set lane_area [expr {4 * $lane_width * $lane_height}]
set own_area [expr {$die_width * $die_height - $lane_area}]
puts [format "Die: %.2f x %.2f um (%.2f:1), lanes %.2f x %.2f um, strip %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $lane_width $lane_height \
  [expr {$die_height - $lane_height}]]
puts [format "Utilization of the top: (%.0f + %.0f) um2 over %.0f um2 outside the lanes = %.1f%%" \
  $cell_area $memory_area $own_area [expr {100 * ($cell_area + $memory_area) / $own_area}]]

# lay tracks on the cell grid
set track 0.42
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Line the lanes up from west to east, all R0, so that each east pin faces its neighbour's west twin.
set lane_step [expr {$lane_width + $channel}]
set index 0
foreach inst $lanes {
  set x [expr {$margin + $index * $lane_step}]
  place_macro -macro_name [$inst getName] -location [list $x $margin_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}

proc box_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Hang the memories from the north edge of the core, pins down: the coefficient memory over the
# middle channel, the weight and mark memories to its west.
set side_halo [expr {10 * $site_width}]
set gap [expr {2 * $side_halo}]
set centre_x [expr {([lindex [box_um [lindex $lanes 1]] 2] + [lindex [box_um [lindex $lanes 2]] 0]) / 2}]
set coef_x [expr {$site_width * round(($centre_x - [size_um [dict get $memories u_coef_mem] x] / 2) / $site_width)}]
set weight_x [expr {$coef_x - $gap - [size_um [dict get $memories u_weight_mem] x]}]
set mark_x [expr {$weight_x - $gap - [size_um [dict get $memories u_mark_mem] x]}]
foreach memory {u_mark_mem u_weight_mem u_coef_mem} x [list $mark_x $weight_x $coef_x] {
  set inst [dict get $memories $memory]
  set y [expr {$die_height - $margin_y - [size_um $inst y]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
foreach inst [concat $lanes [dict values $memories]] {
  puts [format "Macro %s: %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] {*}[box_um $inst]]
}
check_macros

# keep cells off the macros' edges, two rows deep where the pins are
set pin_halo_rows 2
cut_rows -halo_width_x $side_halo -halo_width_y [expr {$pin_halo_rows * $row_height}]

# Find the lanes' feedthrough corridor from the west pins of the abstract.
set corridor_low $lane_height
set corridor_high 0.0
foreach mterm [[[lindex $lanes 0] getMaster] getMTerms] {
  if {[string match w_* [$mterm getName]]} {
    set box [$mterm getBBox]
    set corridor_low [expr {min($corridor_low, double([$box yMin]) / $dbu)}]
    set corridor_high [expr {max($corridor_high, double([$box yMax]) / $dbu)}]
  }
}
puts [format "Corridor: lane pins from y %.2f to %.2f um" [expr {$margin_y + $corridor_low}] [expr {$margin_y + $corridor_high}]]

# Keep the channels for repeaters: blocked outright, except a soft blockage across the corridor.
set window_low [expr {$margin_y + $corridor_low - 2 * $row_height}]
set window_high [expr {$margin_y + $corridor_high + 2 * $row_height}]
foreach west [lrange $lanes 0 2] east [lrange $lanes 1 3] {
  set x1 [lindex [box_um $west] 2]
  set x2 [lindex [box_um $east] 0]
  create_blockage -region [list $x1 $margin_y $x2 $window_low]
  create_blockage -region [list $x1 $window_high $x2 [expr {$margin_y + $lane_height}]]
  create_blockage -region [list $x1 $window_low $x2 $window_high] -soft
}

# Block TopMetal1 over the lanes, where it carries their grid, whatever their abstract leaves open.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach inst $lanes {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach port [get_ports $pattern] {
      lappend matches [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  return $names
}

# Stack raster in down the west edge from the north-west corner, valid lowest as at the lanes.
set pin_pitch [expr {4 * $track}]
set y [expr {$track * floor(($die_height - 2 * $row_height) / $track)}]
foreach pin [lreverse [port_names {rin_valid rin_sof rin_data* rin_ready}]] {
  place_pin -pin_name $pin -layer Metal3 -location [list 0 $y] -pin_size {0.8 0.2} -force_to_die_boundary
  set y [expr {$y - $pin_pitch}]
}
puts [format "Raster in: west pins down to y %.2f um" [expr {$y + $pin_pitch}]]

# Stack warped out the same way down the east edge.
set y [expr {$track * floor(($die_height - 2 * $row_height) / $track)}]
foreach pin [lreverse [port_names {wout_valid wout_sof wout_data*}]] {
  place_pin -pin_name $pin -layer Metal3 -location [list $die_width $y] -pin_size {0.8 0.2} -force_to_die_boundary
  set y [expr {$y - $pin_pitch}]
}
puts [format "Warped out: east pins down to y %.2f um" [expr {$y + $pin_pitch}]]

# Put the north pins on every second TopMetal1 track, since that layer passes over the memories.
set north_pitch [expr {2 * 2.28}]
proc north_track {x} {
  return [expr {1.46 + 2.28 * round(($x - 1.46) / 2.28)}]
}
proc place_north {pins x} {
  global north_pitch die_height
  foreach pin $pins {
    place_pin -pin_name $pin -layer TopMetal1 -location [list [north_track $x] $die_height] \
      -pin_size {1.64 3.28} -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
  }
}

# Put clk and rst_n just east of the coefficient memory, with the test pins east of them. Over a
# memory, TopMetal1 is broken by the grid's via stacks, and the clk port net took a 1,868 um detour
# to a root buffer under the memory (0.30 pF, 0.5 ns late; top route 5, first run).
lassign [box_um [dict get $memories u_coef_mem]] x1 y1 x2 y2
set clock_x [expr {$x2 + 20.0}]
place_north {clk rst_n} $clock_x
place_north [port_names {scan_en test_mode scan_in* scan_out*}] [expr {$clock_x + 3 * $north_pitch}]

# Centre the APB pins over the weight memory and the mark pins over the mark memory.
set apb_pins [port_names {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_prdata* apb_pready apb_pslverr}]
set mark_pins [port_names {mark_valid mark_last mark_data* mark_ready}]
foreach pins [list $apb_pins $mark_pins] memory {u_weight_mem u_mark_mem} {
  lassign [box_um [dict get $memories $memory]] x1 y1 x2 y2
  place_north $pins [expr {($x1 + $x2 - ([llength $pins] - 1) * $north_pitch) / 2}]
}

# check that every port has a pin
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}

report_design_area
write_db $::env(BUILD_DIR)/2_floorplan.odb
