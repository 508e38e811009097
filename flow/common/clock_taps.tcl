# Early clock branches for the lane's banks

# Tell whether an instance hangs on the free-running clock: follow its input back through buffers
# alone to the clk port. A gated branch ends on a clock gate instead.
proc on_free_clock {inst} {
  set clock_net [[[[ord::get_db_block] findBTerm clk] getNet] getName]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[$net getName] eq $clock_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

# Hang each group of bank clock pins on a branch of its own, tapped from the free-running tree and
# aimed at an arrival of target_ns at the pins (placement parasitics, slow corner).
#
# A tap is a net of the free clock that drives only clock buffers, fewer than the fanout limit, so
# that no register's clock sees the extra load. The first buffer of the branch stands beside the
# tap's driver, so the tap net gains one pin and no long wire; the branch then runs to the pins'
# centre with one buffer every stage_um at most, and with more buffers near the tap where the tap
# is early. Each tap is scored by the distance of its estimated arrival from the target, plus
# 0.5 ns a millimetre of branch and 0.02 ns a buffer.
#
# the long hops that a branch of distance_um needs: none where the pins lie beside the tap
proc long_hops {distance_um stage_um} {
  if {$distance_um <= 50.0} {
    return 0
  }
  return [expr {int(ceil($distance_um / $stage_um))}]
}

# groups: dict of group name -> list of bank clock iterms. Returns the report lines.
proc hang_bank_branches {groups target_ns {stage_um 250.0} {stage_ns 0.12} {master_name sg13g2_buf_16}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set lines {}

  # the tap candidates, taken once, before any branch is added
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || ![on_free_clock $inst]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0 || [llength $loads] >= 8} {
      continue
    }
    set buffers_only 1
    foreach iterm $loads {
      if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set buffers_only 0
      }
    }
    if {!$buffers_only} {
      continue
    }
    lassign [$inst getLocation] x y
    set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    lappend taps [list $net $x $y $arrival [llength $loads]]
  }
  if {![llength $taps]} {
    error "no tap for the bank clock branches on the free clock"
  }

  dict for {group iterms} $groups {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]

    set best ""
    foreach tap $taps {
      lassign $tap net tap_x tap_y arrival loads
      if {$loads >= 8} {
        continue
      }
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      set stages [expr {[long_hops $distance $stage_um] + 1}]
      set stages [expr {max($stages, int(round(($target_ns - $arrival) / $stage_ns)))}]
      set estimate [expr {$arrival + $stages * $stage_ns}]
      set score [expr {abs($estimate - $target_ns) + $distance / 2000.0 + 0.02 * $stages}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $tap $distance $stages $estimate]
      }
    }
    lassign $best score tap distance stages estimate
    lassign $tap tap_net tap_x tap_y tap_arrival

    # count the new load, so that no later branch takes the tap past the fanout limit
    set index [lsearch -exact $taps $tap]
    lset taps $index 4 [expr {[lindex $tap 4] + 1}]

    # Buffers 1 to stages-1 stand along the line from the tap to the pins' centre; the last drives
    # the pins from their centre, and keeps the name that the reports and the ECO stage use.
    set input $tap_net
    set hops [long_hops $distance $stage_um]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set name [expr {$stage == $stages ? "bank_clock_buffer_$group" : "bank_clock_buffer_${group}_$stage"}]
      set net_name [expr {$stage == $stages ? "bank_clock_$group" : "bank_clock_${group}_$stage"}]
      # the first buffers stand beside the tap, then the last hops buffers run out to the pins
      set step [expr {max(0, $stage - ($stages - $hops))}]
      set fraction [expr {$hops ? double($step) / $hops : 0.0}]
      set buffer_x [expr {int($tap_x + ($x - $tap_x) * $fraction)}]
      set buffer_y [expr {int($tap_y + ($y - $tap_y) * $fraction)}]
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block $net_name]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm X] connect $net
      $buffer setLocation $buffer_x $buffer_y
      $buffer setPlacementStatus PLACED
      set input $net
    }
    foreach iterm $iterms {
      $iterm connect $input
    }
    lappend lines [format "Bank clock branch %s: %d pins on %s (%.3f ns), %d buffers, %.0f um, estimated %.3f ns against %.3f ns" \
      $group [llength $iterms] [$tap_net getName] $tap_arrival $stages $distance $estimate $target_ns]
  }
  return $lines
}
