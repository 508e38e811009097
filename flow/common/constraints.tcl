# Constraints and wire estimates

# derate cells and nets first, so that the SDC can still refine single instances
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Stop on any warning while the SDC is read, because a name that matches nothing is only a warning.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-\d+\][^\n]*} $sdc_messages warning]} {
  error "$::env(SDC_FILE) does not read clean: $warning"
}

# Estimate wires with the platform's layer values, scaled by corner as sign-off scales the extracted
# capacitance: 1.12 times at the slow corner and 0.88 times at the fast one. On the lane's first
# route the global-route estimates came out above the extraction on most nets (total 0.86 times on
# a sample), but 1.3 to 1.7 times below it on long nets that detour round a bank. Those nets are
# caught by the slew bound below instead of by a larger scale, which would tax every net.
source $platform_dir/setRC.tcl
set wire_cap_scale [dict create \
  slow [expr {[info exists ::env(WIRE_CAP_SLOW)] ? $::env(WIRE_CAP_SLOW) : 1.12}] fast 0.88]
set rc_file [open $platform_dir/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file
dict for {rc_corner rc_scale} $wire_cap_scale {
  foreach rc_line $rc_lines {
    if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s(.*)-capacitance\s+(\S+)(.*)$} $rc_line -> command head cap tail]} {
      {*}$command {*}$head -capacitance [expr {$cap * $rc_scale}] {*}$tail -corner $rc_corner
    }
  }
}

# Bound every slew at 1.0 ns, well inside the slow library's 2.5 ns. A weak gate on a long wire
# then gets a buffer or a larger size whatever the estimate. The lane's first route missed setup
# by 1.86 ns where a nand4_1 and an o21ai_1 each drove 140 fF of wire round a bank, at slews of
# 2.1 and 2.6 ns, while the global-route estimate had given 80 fF and passed them.
set_max_transition 1.0 [current_design]
