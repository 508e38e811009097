# Clock insertion report

# Read the lane's own insertion from its views, whose clock-tree arcs give the earliest and latest
# register of the lane at each corner.
proc lane_latency {} {
  set latency {}
  foreach corner {slow fast} {
    set view [open $::env(LANE_VIEWS)/aw_lane_$corner.lib]
    set lines [split [read $view] "\n"]
    close $view
    set clock_pin 0
    set side ""
    foreach line $lines {
      if {[string match {*pin("clk")*} $line]} {
        set clock_pin 1
      } elseif {$clock_pin && [regexp {^    \}} $line]} {
        break
      } elseif {$clock_pin && [regexp {timing_type : (min|max)_clock_tree_path} $line -> side]} {
        continue
      } elseif {$side ne "" && [regexp {values\("([-0-9.]+)"\)} $line -> time]} {
        dict set latency $corner $side $time
        set side ""
      }
    }
    foreach side {min max} {
      if {![dict exists $latency $corner $side]} {
        error "no ${side}_clock_tree_path on the lane's clk pin in its $corner view"
      }
    }
  }
  return $latency
}

# Write the insertion at each corner, midway between early and late, for the top's flops, its port
# registers, the memories, the lanes' clk pins and the lanes' registers, which add the view's range.
proc report_insertion {lane_latency path} {
  sta::worst_slack_cmd max
  set port_cells {}
  set port_inputs [get_ports -filter "direction==input" {rin_* mark_*}]
  set port_outputs [get_ports -filter "direction==output" {rin_* wout_* mark_*}]
  foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $port_outputs -startpoints_only -only_cells -flat]] {
    dict set port_cells [get_full_name $cell] 1
  }

  set groups {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set cell [get_full_name [get_cells -of_objects $pin]]
      dict for {corner time} $corners {
        dict lappend groups [list $clock $corner flops] [sta::time_sta_ui $time]
        if {$clock eq "clk" && [dict exists $port_cells $cell]} {
          dict lappend groups [list $clock $corner ports] [sta::time_sta_ui $time]
        }
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set lane [expr {[$master getName] eq "aw_lane"}]
    set pin [get_pins [$inst getName]/[expr {$lane ? "clk" : "A_CLK"}]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {corner time} [dict get $times clk] {
      set time [sta::time_sta_ui $time]
      if {$lane} {
        dict lappend groups [list clk $corner lane_pins] $time
        dict lappend groups [list clk $corner lane_flops] \
          [expr {$time + [dict get $lane_latency $corner min]}] [expr {$time + [dict get $lane_latency $corner max]}]
      } else {
        dict lappend groups [list clk $corner memories] $time
      }
    }
  }

  set lines {}
  foreach clock {clk apb_clk} {
    foreach corner {slow fast} {
      set flop_times [dict get $groups [list $clock $corner flops]]
      set flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
      foreach group {flops ports memories lane_pins lane_flops} {
        if {![dict exists $groups [list $clock $corner $group]]} {
          continue
        }
        set times [dict get $groups [list $clock $corner $group]]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        lappend lines [format "%-7s %-4s %-10s %4d pins  min %.3f  mean %.3f  max %.3f  spread %.3f  off the flop mean %.3f ns" \
          $clock $corner $group [llength $times] $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high \
          [expr {$high - $low}] [expr {max($high - $flop_mean, $flop_mean - $low)}]]
      }
    }
  }
  lappend lines [format "lane insertion from its views: slow %.3f to %.3f ns, fast %.3f to %.3f ns" \
    [dict get $lane_latency slow min] [dict get $lane_latency slow max] \
    [dict get $lane_latency fast min] [dict get $lane_latency fast max]]
  set report [open $path w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}
