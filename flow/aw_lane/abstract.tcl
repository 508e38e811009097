# Lane views for the top

set_thread_count $::env(NUM_CORES)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build $::env(BUILD_DIR)
set view $::env(VIEW)

# Load one corner only, because with several loaded every view gets the slow clock-to-output.
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set corner [expr {$view eq "lef" ? "slow" : $view}]
lassign [dict get $corners $corner] cell_lib sram_corner
read_liberty $platform_dir/lib/$cell_lib.lib
foreach macro $::env(MACROS) {
  read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}
read_db $build/7_eco.odb

# write the outline, pins and blockages, with the supply pins on TopMetal1
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/aw_lane.lef
  puts "Wrote $build/aw_lane.lef"
  exit
}

# Drop the driving cell, which write_timing_model would count into every arc, and the derates,
# since the top derates the lane's arcs like those of any other cell.
set source [open $::env(SDC_FILE)]
set sdc [open $build/aw_lane_$view.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
set ::clock_tree_built 1
read_sdc $build/aw_lane_$view.sdc
# the corner's parasitics, scaled as sign-off scales them; typical reads the nominal extraction
read_spef $build/[dict get {slow 7_eco_slow.spef typ 7_eco.spef fast 7_eco_fast.spef} $view]

# write the corner's timing view with the routed tree's latency in its arcs
write_timing_model -library_name aw_lane_$view -cell_name aw_lane $build/aw_lane_$view.lib
puts "Wrote $build/aw_lane_$view.lib"
