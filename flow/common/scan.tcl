# Scan chain stitching

# scan flops as left by scan_replace
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops as a loop from the north edge: down the outer half in strips, back up the inner half.
proc loop_order {flops strip outer_west} {
  set by_x [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $flops]
  set half [expr {[llength $by_x] / 2}]
  if {$outer_west} {
    set outer [lrange $by_x 0 [expr {$half - 1}]]
    set inner [lrange $by_x $half end]
  } else {
    set outer [lrange $by_x $half end]
    set inner [lrange $by_x 0 [expr {$half - 1}]]
  }
  return [concat [serpentine $outer $strip down] [serpentine $inner $strip up]]
}

proc serpentine {flops strip direction} {
  set strips {}
  foreach inst $flops {
    dict lappend strips [expr {[centre_y $inst] / $strip}] $inst
  }
  set keys [lsort -integer [dict keys $strips]]
  if {$direction eq "down"} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} [dict get $strips $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Stitch one chain from its scan_in port to its scan_out port.
proc stitch_chain {scan_in scan_out flops} {
  set block [ord::get_db_block]

  # A chain must not end on a synchronizer's first stage, so move the last other flop to the end.
  set last [expr {[llength $flops] - 1}]
  while {$last >= 0 && [regexp {(^|[./])meta(\[|\$|$)} [[lindex $flops $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    error "chain $scan_in holds only synchronizer stages"
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  set previous [[$block findBTerm $scan_in] getNet]
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  # drive scan_out from the last flop, and drop the RTL's tie if nothing else reads it
  set port [$block findBTerm $scan_out]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  set loads 0
  foreach iterm [$tied getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {!$loads && ![llength [$tied getBTerms]]} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  puts "Scan chain $scan_in to $scan_out: [llength $flops] flops, last [[lindex $flops end] getName]"
}
