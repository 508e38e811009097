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

# estimate wires with the platform's layer values
source $platform_dir/setRC.tcl
