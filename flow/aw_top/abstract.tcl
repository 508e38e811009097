# Lane abstract for the top

set_thread_count $::env(NUM_CORES)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views $::env(VIEW_DIR)
set view $::env(VIEW)
file mkdir $views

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
read_db $::env(LANE_DB)

# write the outline, pins and blockages of the placed lane
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/aw_lane.lef
  puts "Wrote $views/aw_lane.lef"
  exit
}

# Drop the driving cell, since write_timing_model would count it into every arc, and the derates,
# since the top derates the lane's arcs like those of any other cell.
set source [open $::env(SDC_FILE)]
set sdc [open $views/aw_lane_$view.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
read_sdc $views/aw_lane_$view.sdc
source $platform_dir/setRC.tcl

# write the corner's timing view with the clock as the flow left it
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name aw_lane_$view -cell_name aw_lane $views/aw_lane_$view.lib
puts "Wrote $views/aw_lane_$view.lib"
