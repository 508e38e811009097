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
