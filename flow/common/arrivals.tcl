# Clock arrival report

# Write the clock arrivals at the flops, the banks and the port registers, per corner. Arrivals are
# midway between early and late, as the port budgets count them, and the mean is taken over the flops.
proc report_clock_arrivals {clock report_path} {
  # Read each set of paths before the next search, which frees them.
  set port_cells {}
  foreach direction {-from -to} ports {{w_* coef_*} e_*} {
    foreach timing_path [find_timing_paths $direction [get_ports $ports] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      foreach pin [list [get_property $timing_path startpoint] [get_property $timing_path endpoint]] {
        if {![get_property $pin is_port]} {
          dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
        }
      }
    }
  }

  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set cell [get_cells -of_objects $pin]
    set group [expr {[get_property $cell ref_name] in $::env(MACROS) ? "banks" : "flops"}]
    dict for {corner time} $corners {
      dict lappend arrivals [list $corner $group] [sta::time_sta_ui $time]
      if {[dict exists $port_cells [get_full_name $cell]]} {
        dict lappend arrivals [list $corner ports] [sta::time_sta_ui $time]
      }
    }
  }

  set lines {}
  foreach corner [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]] {
    set flops [dict get $arrivals [list $corner flops]]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    foreach group {flops banks ports} {
      if {![dict exists $arrivals [list $corner $group]]} {
        continue
      }
      set times [dict get $arrivals [list $corner $group]]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set off [expr {max($high - $mean, $mean - $low)}]
      lappend lines [format "%-5s %-6s %5d pins  min %.3f  mean %.3f  max %.3f  spread %.3f  off the flop mean %.3f ns" \
        $corner $group [llength $times] $low $average $high [expr {$high - $low}] $off]
    }
  }
  set report [open $report_path w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
  return $arrivals
}
