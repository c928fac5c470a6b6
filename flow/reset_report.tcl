# Reset tree report
proc reset_tree_report {summary} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match reset_tree_0_* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend pins [sta::find_pin [[$iterm getInst] getName]/RESET_B]
      }
    }
  }
  if {![llength $pins]} {
    error "reset_tree_report: no reset pins below reset_tree_0_* nets"
  }
  foreach corner {slow fast} side {max min} check {recovery removal} {
    set arrivals {}
    set worst inf
    foreach path [find_timing_paths -to $pins -corner $corner -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
      lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    if {[llength $arrivals] != [llength $pins]} {
      error "reset_tree_report: [llength $arrivals] timed paths for [llength $pins] reset pins at the $corner corner"
    }
    set arrivals [lsort -real $arrivals]
    puts $summary [format "reset tree %s: %d reset pins, arrival %.3f to %.3f ns, spread %.3f ns, worst %s slack %.3f ns" \
      $corner [llength $pins] [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] \
      $check $worst]
  }
}
