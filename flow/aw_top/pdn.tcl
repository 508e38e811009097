# Top power grid

source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl

# read the lane's view of each corner
foreach corner [sta::scenes] {
  read_liberty -corner $corner $::env(LANE_VIEWS)/aw_lane_$corner.lib
}
read_db $::env(BUILD_DIR)/2_floorplan.odb

# connect cell, memory and lane supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# find the lanes and memories
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "aw_lane"} {
    lappend lanes $inst
  } elseif {[$master getName] in $::env(MACROS)} {
    lappend memories $inst
  }
}
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set margin [expr {double([[[lindex $lanes 0] getBBox] xMin]) / $dbu}]
set lane_step [expr {double([[[lindex $lanes 1] getBBox] xMin] - [[[lindex $lanes 0] getBBox] xMin]) / $dbu}]

# Pitch the Metal4 straps so that one pair falls in the middle of every channel and margin.
set strap_width 1.6
set strap_spacing 6.4
set strap_pitch [expr {$lane_step / round($lane_step / 48.0)}]
set strap_offset [expr {$margin / 2 - ($strap_width + $strap_spacing) / 2}]
if {abs($strap_pitch / 0.48 - round($strap_pitch / 0.48)) > 1e-6} {
  error "Metal4 strap pitch $strap_pitch um is off the track grid"
}
puts [format "Metal4 straps: pitch %.2f um, first pair centred at x %.2f um" $strap_pitch [expr {$margin / 2}]]

# Shift the TopMetal2 straps, one every 30 um, as far as possible from the memories' lower edges,
# since a strap that only grazes a memory there has no room for its vias.
set top_width 8.0
set top_pitch 60.0
set edges [lmap inst $memories {expr {double([[$inst getBBox] yMin]) / $dbu - $core_y}}]
set top_offset 0.0
set clearance -1.0
for {set step 0} {$step < $top_pitch} {incr step} {
  set offset [expr {$top_width / 2 + $step * 0.5}]
  set nearest $top_pitch
  foreach edge $edges {
    set distance [expr {fmod($edge - $offset + $top_pitch, $top_pitch / 2)}]
    set nearest [expr {min($nearest, $distance, $top_pitch / 2 - $distance)}]
  }
  if {$nearest > $clearance} {
    set clearance $nearest
    set top_offset $offset
  }
}
puts [format "TopMetal2 straps: pitch %.2f um, offset %.2f um, %.2f um from the nearest memory edge" \
  $top_pitch $top_offset $clearance]

# Lift the cell rails over Metal4 straps to TopMetal2, which spans the die and holds the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] \
  -pitch $top_pitch -offset $top_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 TopMetal2}

# join each lane's TopMetal1 supply pins from the TopMetal2 straps
define_pdn_grid -name lanes -macro -cells aw_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# Cross the memories' Metal4 supply pins with Metal5 straps halfway between the TopMetal2 straps,
# because a Metal5 strap under a TopMetal2 strap blocks the stacked via from the pins.
foreach master $::env(MACROS) {
  set rows {}
  foreach inst $memories {
    if {[[$inst getMaster] getName] eq $master} {
      lappend rows [expr {double([[$inst getBBox] yMin]) / $dbu}]
    }
  }
  if {[llength [lsort -unique $rows]] != 1} {
    error "memories $master do not share one row: $rows"
  }
  set offset [expr {fmod($core_y + $top_offset + $top_pitch / 4 - [lindex $rows 0], $top_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $top_pitch}]
  }
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
  add_pdn_stripe -grid $master -layer Metal5 -width 1.6 -spacing [expr {$top_pitch / 2 - 1.6}] \
    -pitch $top_pitch -offset $offset -starts_with POWER
  add_pdn_connect -grid $master -layers {Metal4 Metal5}
  add_pdn_connect -grid $master -layers {Metal4 TopMetal2}
}

pdngen
check_supplies -floorplanning

write_db $::env(BUILD_DIR)/3_pdn.odb
