# Delay cells for the hold endpoints that repair leaves

# repair_timing -hold can stall below its margin on a few endpoints (RSZ-0064; lane route 2 stalled
# at +0.025 ns against 0.15 ns on scan inputs). Put a delay cell in front of each endpoint whose
# hold slack stays under slack_limit in any loaded scene, where setup at that pin has more than
# setup_floor to spare at every scene. Returns the number of cells inserted.
proc insert_hold_delay_cells {slack_limit setup_floor prefix {cell sg13g2_dlygate4sd1_1}} {
  # Read every path end before any query or edit, which frees them.
  set endpoints [dict create]
  foreach scene {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max $slack_limit \
                        -group_path_count 1000 -endpoint_path_count 1] {
      set pin [$path_end pin]
      set name [get_full_name $pin]
      if {![dict exists $endpoints $name] && ![get_property $pin is_port]} {
        dict set endpoints $name [list $scene [sta::time_sta_ui [$path_end slack]]]
      }
    }
  }
  set count 0
  dict for {name found} $endpoints {
    lassign $found scene slack
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup < $setup_floor} {
      puts [format "Hold endpoint %s left: slack %.3f ns at %s, setup slack %s" $name $slack $scene $setup]
      continue
    }
    incr count
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins [list $name] -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    puts [format "Delay cell %s_%d before %s, hold slack %.3f ns at %s, setup slack %.3f ns" \
      $prefix $count $name $slack $scene $setup]
  }
  return $count
}
