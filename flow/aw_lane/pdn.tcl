# Lane power grid

source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl
read_db $::env(BUILD_DIR)/2_floorplan.odb

# connect cell and bank supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Carry the supply pins on TopMetal1 straps, which the top joins from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the banks' Metal4 supply pins with Metal5 straps and lift them to TopMetal1.
define_pdn_grid -name banks -macro -cells $::env(MACROS) -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 1.6 -pitch 20.0 -offset 5.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen
check_supplies -floorplanning

write_db $::env(BUILD_DIR)/3_pdn.odb
