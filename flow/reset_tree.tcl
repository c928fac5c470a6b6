# Reset tree

# Leaf nets are marked dont_touch, so that later repairs keep them. The upper nets span up to the
# whole core and are left to repair, which may put repeaters on a long one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reset_buffer [[ord::get_db] findMaster $::env(RESET_BUFFER)]

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *__buf_* $master] || [string match *__clkbuf_* $master]}]
}

# The root: the net, above any buffers, that reaches the most register reset pins. Synthesis names it
# core_reset_n, and buffer removal may rename it, so it is found by its loads.
set reached [dict create]
foreach net [$block getNets] {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr count
    }
  }
  if {!$count} {
    continue
  }
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver] || [[$driver findITerm A] getNet] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  dict incr reached [$net getName] $count
}
set root_name ""
set root_count 0
dict for {name count} $reached {
  if {$count > $root_count} {
    set root_name $name
    set root_count $count
  }
}
if {$root_count < $::env(RESET_MIN_LOADS)} {
  error "reset_tree: no net reaches $::env(RESET_MIN_LOADS) reset pins (the most: $root_name, $root_count)"
}
set root [$block findNet $root_name]
puts "reset_tree: $root_name reaches $root_count register reset pins"

# Remove the buffers that hang below the root, moving their loads onto it
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    $iterm disconnect
    if {$output ne "NULL"} {
      foreach load [$output getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        $load disconnect
        $load connect $root
      }
      foreach bterm [$output getBTerms] {
        error "reset_tree: a buffer below $root_name drives port [$bterm getName]"
      }
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set changed 1
    break
  }
}

# Half perimeter of a list of {object x y}
proc reset_span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halve the longer side until each cluster has at most fanout points within span
proc reset_clusters {points span fanout} {
  if {[llength $points] == 1 || ([llength $points] <= $fanout && ($span eq "inf" || [reset_span $points] <= $span))} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [reset_clusters [lrange $sorted 0 $half-1] $span $fanout] \
    [reset_clusters [lrange $sorted $half end] $span $fanout]]
}

# The sinks: every load pin of the reset net
set driver ""
set points {}
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
    continue
  }
  lassign [$iterm getAvgXY] found x y
  lappend points [list $iterm $x $y]
}
if {$driver eq ""} {
  error "reset_tree: $root_name has no driver"
}
set sink_count [llength $points]

# Build the levels from the sinks up
set level 0
set span [expr {$::env(RESET_LEAF_SPAN) * $dbu}]
set fanout $::env(RESET_LEAF_FANOUT)
set buffers 0
set leaf_nets {}
while {1} {
  set clusters [reset_clusters $points $span $fanout]
  set next {}
  foreach cluster $clusters {
    set name reset_tree_${level}_[llength $next]
    set buffer [odb::dbInst_create $block $reset_buffer $name]
    set net [odb::dbNet_create $block $name]
    if {$level == 0} {
      lappend leaf_nets $net
    }
    [$buffer findITerm X] connect $net
    set x_sum 0
    set y_sum 0
    foreach point $cluster {
      lassign $point iterm x y
      $iterm disconnect
      $iterm connect $net
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set x [expr {$x_sum / [llength $cluster]}]
    set y [expr {$y_sum / [llength $cluster]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  puts [format "reset_tree: level %d, %d buffers, each with at most %d loads within %.0f um" \
    $level [llength $next] $fanout [expr {$span / double($dbu)}]]
  set points $next
  incr level
  set span inf
  set fanout $::env(RESET_FANOUT)
  if {[llength $points] == 1} {
    break
  }
}

# The top buffer sits beside the driver
lassign [[$driver getInst] getLocation] x y
set top [[lindex $points 0 0] getInst]
$top setLocation $x $y
[lindex $points 0 0] connect $root
foreach net $leaf_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts "reset_tree: $removed buffers removed, $buffers $::env(RESET_BUFFER) buffers in $level levels from [[$driver getInst] getName] to $sink_count loads"
