# Timing repair helpers

# Setup repair can leave strings of rebuffer cells on a side path that later turns critical.
# Remove every rebuffer cell that another one drives, and return their count.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      lappend chained [$inst getName]
    }
  }
  puts "Chained rebuffer cells: [llength $chained]"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}

# The tree builder can leave a root that drives more sinks than the fanout limit of 8, on the nets
# behind a clock gate. Split each such clock net into groups of at most 8 sinks by x: the first
# group stays on the buffer, and each other group gets a twin of the buffer on the same input,
# placed at the group's centre, so that every group keeps the buffer's latency.
proc split_wide_clock_nets {{limit 8}} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set group 1} {$group < $groups} {incr group} {
      set moved [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$group]
      set twin_net [odb::dbNet_create $block [$net getName]_split$group]
      $twin_net setSigType CLOCK
      [$twin findITerm A] connect [[$inst findITerm A] getNet]
      [$twin findITerm X] connect $twin_net
      set x_sum 0
      set y_sum 0
      foreach load $moved {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $twin_net
        incr x_sum $x
        incr y_sum $y
      }
      $twin setLocation [expr {$x_sum / [llength $moved]}] [expr {$y_sum / [llength $moved]}]
      $twin setPlacementStatus PLACED
    }
    puts "Split [$net getName]: [llength $loads] sinks into $groups groups of at most $size"
    incr split
  }
  return $split
}
