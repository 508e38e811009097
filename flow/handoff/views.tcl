# Hand-off views

set_thread_count $::env(NUM_CORES)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set design $::env(DESIGN)
set view $::env(VIEW)
set out $::env(OUT)
file mkdir [file dirname $out]

# Load one corner only, because with several loaded every view gets the slow clock-to-output.
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set corner [expr {[dict exists $corners $view] ? $view : "slow"}]
lassign [dict get $corners $corner] cell_lib sram_corner
read_liberty $platform_dir/lib/$cell_lib.lib
foreach macro $::env(MACROS) {
  read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}

# read the lanes' own view of the corner, which the top places as a cell
if {[info exists ::env(LANE_VIEWS)]} {
  read_liberty $::env(LANE_VIEWS)/aw_lane_$corner.lib
}
read_db $::env(DB)

# Write the outline, pins and blockages.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out
  puts "Wrote $out"
  exit
}

# Write the netlist without fill, which has no connections.
if {$view eq "netlist"} {
  set fill {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isFiller]} {
        lappend fill [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fill $out
  puts "Wrote $out without [llength $fill] fill masters ([join $fill {, }])"
  exit
}

# list the lane instances' transforms, for the check of the merged GDS
if {$view eq "placements"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set listing [open $out w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "aw_lane"} {
      continue
    }
    lassign [$inst getOrigin] x y
    puts $listing [format "%s %.3f %.3f %s" [$inst getName] [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] [$inst getOrient]]
  }
  close $listing
  puts "Wrote $out"
  exit
}

# Drop the driving cell, which write_timing_model would count into every arc, and the derates,
# since the chip derates the block's arcs like those of any other cell.
set source [open $::env(SDC_FILE)]
set sdc [open $::env(WORK)/${design}_$view.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
set ::clock_tree_built 1
set ::env(CORNER) $corner
read_spef $::env(SPEF)
read_sdc $::env(WORK)/${design}_$view.sdc

# write the corner's timing view with the routed tree's latency in its arcs
write_timing_model -library_name ${design}_$view -cell_name $design $out
puts "Wrote $out"
