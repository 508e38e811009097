# Flow guards

proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [utl::teeStringEnd]
  if {[string trim $messages] ne ""} {
    error "check_setup found unclocked registers, unconstrained endpoints, loops or clock conflicts"
  }
  puts "Checked constraints: every register clocked, every endpoint constrained"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macro $name is not fixed in place"
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {$x1 % $grid || $y1 % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $placed {
      lassign $other other_name ox1 oy1 ox2 oy2
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend placed [list $name $x1 $y1 $x2 $y2]
  }
  puts "Checked [llength $placed] macros: fixed, inside the core, on grid, apart"
}

proc check_supplies {args} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, first [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "Checked supplies: every supply pin on its net, VDD and VSS grids connected"
}
