# Lane floorplan

source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl

# read the kit and the netlist
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $sram_dir/lef/$macro.lef
}
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design aw_lane
source $::env(FLOW_DIR)/common/constraints.tcl
check_constrained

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
# Only flops take scan_en, since the clock gates' own SCE already carries the RTL's test enable.
scan_replace
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
  }
}
puts "Scan flops: $scan_flops, enables on scan_en, chains stitched after global placement"

# measure cells and banks
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {u_bank_([01])_([01])[./]u_macro$} [$inst getName] -> row word]} {
    dict set banks $row $word $inst
  }
}
if {[dict size $banks] != 2 || [dict size [dict get $banks 0]] != 2 || [dict size [dict get $banks 1]] != 2} {
  error "expected four line-buffer banks u_bank_R_W/u_macro, found [dict values $banks]"
}
set bank_master [[dict get $banks 0 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# Stand one pair of banks along the south edge, pins up, and one along the north edge, pins down,
# so that the logic between them is one region. No vertical signal layer is free over a bank, so
# a bank between two parts of the logic makes their nets and clock leaves detour round it.
set site_width 0.48
set row_height 3.78
set track 0.42
set pin_halo_rows 2
set side_halo [expr {10 * $site_width}]
set bank_rows [expr {int(ceil($bank_height / $row_height))}]

# Fix the width so that the top's lane step of width and 40 um channel is a multiple of its 48 um
# strap pitch, and take the height from the area at 52%.
set utilization 0.52
set die_width 1544.0
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set core_width [expr {$die_width - 2 * $margin_x}]
set area_rows [expr {int(ceil(($cell_area + $macro_area) / $utilization / $core_width / $row_height))}]
set corridor_rows [expr {int(ceil([llength [get_ports w_rin_*]] * 4 * $track / $row_height)) + 2}]
set least_rows [expr {2 * ($bank_rows + $pin_halo_rows) + 2 * $corridor_rows}]
set core_rows [expr {max($area_rows, $least_rows)}]
set die_height [expr {$core_rows * $row_height + 2 * $margin_y}]
puts [format "Outline: cells %.0f um2, banks %.0f um2, %d rows from the area, %d at least" \
  $cell_area $macro_area $area_rows $least_rows]
puts [format "Outline: die %.2f x %.2f um, utilization %.1f%%" $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_rows * $row_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# lay tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Row 0 stands on the south edge (MX, pins up) and row 1 on the north edge (R0, pins down), word 0
# to the west and word 1 to the east, each flush with the core's side. Both stand on the row grid,
# so that the row cuts leave whole rows.
set west_x $margin_x
set core_east [expr {double([[$block getCoreArea] xMax]) / $dbu}]
set east_x [expr {$site_width * floor(($core_east - $bank_width) / $site_width)}]
set south_y $margin_y
set north_y [expr {$margin_y + ($core_rows - $bank_rows) * $row_height}]
foreach row {0 1} y [list $south_y $north_y] orient {MX R0} {
  foreach word {0 1} x [list $west_x $east_x] {
    set bank [dict get $banks $row $word]
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient -exact
    $bank setPlacementStatus FIRM
    set box [$bank getBBox]
    puts [format "Bank %d %d: %s at (%.2f, %.2f) to (%.2f, %.2f)" $row $word [$bank getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
set gap_west [expr {$west_x + $bank_width + $side_halo}]
set gap_east [expr {$east_x - $side_halo}]
puts [format "North gap: cells from x %.2f to %.2f um" $gap_west $gap_east]
check_macros

# keep cells off the banks' edges, two rows deep where the pins are
cut_rows -halo_width_x $side_halo -halo_width_y [expr {$pin_halo_rows * $row_height}]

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

# Centre the corridor on the logic between the bank rows, each east pin level with its west twin,
# four tracks a pin.
suppress_message PPL 70
set pin_pitch [expr {4 * $track}]
set bus_pins [llength [port_names {w_rin_valid w_rin_sof w_rin_data*}]]
set logic_low [expr {$south_y + ($bank_rows + $pin_halo_rows) * $row_height}]
set logic_high [expr {$north_y - $pin_halo_rows * $row_height}]
set corridor_y [expr {$track * round((($logic_low + $logic_high) / 2 - ($bus_pins - 1) * $pin_pitch / 2) / $track)}]
foreach bus {rin wout} layer {Metal3 Metal5} {
  set y $corridor_y
  foreach west [port_names "w_${bus}_valid w_${bus}_sof w_${bus}_data*"] {
    set east e_[string range $west 2 end]
    place_pin -pin_name $west -layer $layer -location [list 0 $y] -pin_size {0.8 0.2} -force_to_die_boundary
    place_pin -pin_name $east -layer $layer -location [list $die_width $y] -pin_size {0.8 0.2} -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
  }
}
puts [format "Corridor: west and east pins from y %.2f to %.2f um" $corridor_y [expr {$y - $pin_pitch}]]

# Stand the north pins in the gap between the north banks, on every second Metal4 track: clk in
# the middle, control pins to its west and the coefficient bus to its east.
set west_pins [port_names {scan_out* scan_in* scan_en test_mode lane_index* rst_n}]
set east_pins [port_names {coef_valid coef_index* coef_data*}]
set north_pitch [expr {2 * $site_width}]
set pin_count [expr {[llength $west_pins] + 1 + [llength $east_pins]}]
set first_x [expr {$site_width * round((($gap_west + $gap_east) / 2 - ($pin_count - 1) * $north_pitch / 2) / $site_width)}]
set last_x [expr {$first_x + ($pin_count - 1) * $north_pitch}]
if {$first_x < $gap_west - $side_halo || $last_x > $gap_east + $side_halo} {
  error [format "north pins from x %.2f to %.2f um overrun the gap between the north banks" $first_x $last_x]
}
set x $first_x
foreach pin [concat $west_pins clk $east_pins] {
  place_pin -pin_name $pin -layer Metal4 -location [list $x $die_height] -pin_size {0.2 0.8} -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}
puts [format "North pins: %d from x %.2f to %.2f um" $pin_count $first_x $last_x]

# check that every port has a pin
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}

report_design_area
write_db $::env(BUILD_DIR)/2_floorplan.odb
