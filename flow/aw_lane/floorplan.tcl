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

# Stack the bank column in rows. A band of 37 rows (140 um) holds the write-data and
# read-data registers and the window logic of its pair.
set site_width 0.48
set row_height 3.78
set band_rows 37
set pin_halo_rows 2
set side_halo [expr {10 * $site_width}]
set bank_rows [expr {int(ceil($bank_height / $row_height))}]
set facing_rows [expr {$bank_rows + $band_rows}]
set pair_rows [expr {$facing_rows + $bank_rows}]
set column_rows [expr {2 * $pair_rows}]

# Stack the ports as one corridor above the column, four tracks a pin.
set track 0.42
set bus_pins [llength [get_ports w_rin_*]]
set pin_pitch [expr {4 * $track}]
set corridor_rows [expr {int(ceil($bus_pins * $pin_pitch / $row_height)) + 2}]

# Fix the width by the die plan and take the height from the area at 52%.
set utilization 0.52
set die_width 1400.0
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set core_width [expr {$die_width - 2 * $margin_x}]
set area_rows [expr {int(ceil(($cell_area + $macro_area) / $utilization / $core_width / $row_height))}]
set least_rows [expr {$column_rows + $pin_halo_rows + 2 * $corridor_rows}]
# Keep at least a corridor's height of rows above the corridor for the north ports' registers.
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

# Face each pair across its band: word 0 below (MX, pins up), word 1 above (R0, pins down).
# Centre the column, so that both ends of every band open to logic.
set core_x [expr {$margin_x + $site_width * round(($core_width - $bank_width) / 2 / $site_width)}]
foreach row {0 1} {
  set lower_y [expr {$margin_y + $row * $pair_rows * $row_height}]
  set upper_y [expr {$lower_y + $facing_rows * $row_height}]
  place_macro -macro_name [[dict get $banks $row 0] getName] -location [list $core_x $lower_y] -orientation MX -exact
  place_macro -macro_name [[dict get $banks $row 1] getName] -location [list $core_x $upper_y] -orientation R0 -exact
}
foreach row {0 1} {
  foreach word {0 1} {
    [dict get $banks $row $word] setPlacementStatus FIRM
    set box [[dict get $banks $row $word] getBBox]
    puts [format "Bank %d %d: %s at (%.2f, %.2f) to (%.2f, %.2f)" $row $word \
      [[dict get $banks $row $word] getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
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

# Put the corridor just above the column, each east pin level with its west twin.
suppress_message PPL 70
set column_top [expr {$margin_y + $column_rows * $row_height}]
set corridor_y [expr {$track * ceil(($column_top + ($pin_halo_rows + 1) * $row_height) / $track)}]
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

# Centre clk on the north edge, control pins to its west and the coefficient bus to its east.
set west_pins [port_names {scan_out* scan_in* scan_en test_mode lane_index* rst_n}]
set east_pins [port_names {coef_valid coef_index* coef_data*}]
set north_pitch [expr {8 * $site_width}]
set centre_x [expr {$site_width * round($die_width / 2 / $site_width)}]
place_pin -pin_name clk -layer Metal4 -location [list $centre_x $die_height] -pin_size {0.2 0.8} -force_to_die_boundary
set x $centre_x
foreach pin [lreverse $west_pins] {
  set x [expr {$x - $north_pitch}]
  place_pin -pin_name $pin -layer Metal4 -location [list $x $die_height] -pin_size {0.2 0.8} -force_to_die_boundary
}
set x $centre_x
foreach pin $east_pins {
  set x [expr {$x + $north_pitch}]
  place_pin -pin_name $pin -layer Metal4 -location [list $x $die_height] -pin_size {0.2 0.8} -force_to_die_boundary
}

# check that every port has a pin
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}

report_design_area
write_db $::env(BUILD_DIR)/2_floorplan.odb
