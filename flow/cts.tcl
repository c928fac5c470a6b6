# Clock trees
source flow/open.tcl
load_design 5_place.odb
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock nets, since the tree builder would give them a macro tree of their own
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[string match clk* [[$iterm getMTerm] getName]] && $net ne "NULL" && [llength [$net getBTerms]]} {
      lappend sram_clocks $iterm [[lindex [$net getBTerms] 0] getName]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins held back from the tree builder"

# Build both trees. The builder clusters register sinks itself and balances the latency of the clock-gate
# subtrees against the ungated branches.
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set cts_options [list -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable \
  -macro_clustering_max_diameter $::env(CTS_GATE_DIAMETER) -apply_ndr none -repair_clock_nets]
clock_tree_synthesis {*}$cts_options

# Drive each tree from a buffer at its pin, since the port's own driver is a buf_2
foreach port {core_clk axi_clk} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $::env(CTS_ROOT_BUFFER) \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu) + 30.0}]] \
    -buffer_name ${port}_pin_buffer -net_name ${port}_pin
}

# Half perimeter of a list of {object x y}, in database units
proc half_perimeter {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Cluster sinks by halving the longer side until each cluster spans at most the given half perimeter
proc leaf_clusters {sinks span} {
  if {[llength $sinks] == 1 || [half_perimeter $sinks] <= $span} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_clusters [lrange $sorted 0 $half-1] $span] [leaf_clusters [lrange $sorted $half end] $span]]
}

# The leaf nets of the trees: clock nets driven by a tree buffer or a clock gate that reach register clock
# pins, with their driver and those sinks. Clock gates are sinks of the builder's macro tree, not leaves.
proc tree_leaves {} {
  set buffers [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER) $::env(LEAF_BUFFER)]
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [list $iterm $x $y]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] &&
                [$master getName] ni $buffers && ![string match *dlclkp* [$master getName]]} {
        lappend sinks [list $iterm $x $y]
      }
    }
    if {$driver eq "" || ![llength $sinks]} {
      continue
    }
    set driver_master [[[[lindex $driver 0] getInst] getMaster] getName]
    if {$driver_master in $buffers || [string match *dlclkp* $driver_master]} {
      lappend leaves [list $net $driver $sinks]
    }
  }
  return $leaves
}

# Give every leaf net of both trees one more level: its sinks, in clusters of at most LEAF_CLUSTER_SPAN, each
# behind a LEAF_BUFFER at the cluster's centre. Every register and clock gate then sees the same extra buffer,
# and no leaf net, which the router takes down to met1, stays long.
set dbu [$block getDbUnitsPerMicron]
set cluster_span [expr {$::env(LEAF_CLUSTER_SPAN) * $dbu}]
set leaf_buffer [[ord::get_db] findMaster $::env(LEAF_BUFFER)]
set leaf_nets 0
set leaf_buffers 0
set longest 0
foreach leaf [tree_leaves] {
  lassign $leaf net driver sinks
  set longest [expr {max($longest, [half_perimeter [concat [list $driver] $sinks]])}]
  foreach cluster [leaf_clusters $sinks $cluster_span] {
    set name leaf_$leaf_buffers
    set buffer [odb::dbInst_create $block $leaf_buffer $name]
    set leaf_net [odb::dbNet_create $block ${name}_clk]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf_net
    set x_sum 0
    set y_sum 0
    foreach sink $cluster {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $leaf_net
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    $buffer setLocation [expr {$x_sum / [llength $cluster]}] [expr {$y_sum / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    incr leaf_buffers
  }
  incr leaf_nets
}
puts [format "cts: %d builder leaf nets, the longest %.0f um in half perimeter, given a level of %d %s buffers" \
  $leaf_nets [expr {$longest / double($dbu)}] $leaf_buffers $::env(LEAF_BUFFER)]
repair_clock_nets
global_connect
detailed_placement

# Hang each SRAM clock pin on the leaf net of its clock whose registers' mean arrival at the slow corner lies
# nearest the mean of all the clock's registers, among the leaves within SRAM_CLOCK_REACH of the pin, or within
# 100 um more than the nearest leaf where that is further
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
set reach [expr {$::env(SRAM_CLOCK_REACH) * $dbu}]
foreach {iterm port} $sram_clocks {
  set clock_arrivals [dict get $arrivals $port]
  set times {}
  dict for {pin corners} $clock_arrivals {
    lappend times [dict get $corners slow]
  }
  set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lassign [$iterm getAvgXY] found x y
  set leaves [tree_leaves]
  set nearest inf
  foreach leaf $leaves {
    lassign [lindex $leaf 1] driver_iterm leaf_x leaf_y
    set nearest [expr {min($nearest, abs($leaf_x - $x) + abs($leaf_y - $y))}]
  }
  set best ""
  set best_miss inf
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver sinks
    lassign $driver driver_iterm leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance > max($reach, $nearest + 100 * $dbu)} {
      continue
    }
    set sum 0.0
    set count 0
    foreach sink $sinks {
      set pin [sta::find_pin [[[lindex $sink 0] getInst] getName]/[[[lindex $sink 0] getMTerm] getName]]
      if {$pin ne "" && [dict exists $clock_arrivals $pin]} {
        set sum [expr {$sum + [dict get $clock_arrivals $pin slow]}]
        incr count
      }
    }
    if {!$count} {
      continue
    }
    set miss [expr {abs($sum / $count - $target)}]
    if {$miss < $best_miss} {
      set best $net
      set best_miss $miss
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf net of $port near [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um from its driver, its registers %.3f ns from the mean of %s" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}] \
    [expr {$best_miss * 1e9}] $port]
}

# Delay the axi_clk tree to the mean arrival of core_clk at the slow corner, since every AXI transfer crosses
# between the two clocks
estimate_parasitics -placement
set core_mean [mean_clock_arrival core_clk slow]
set axi_mean [mean_clock_arrival axi_clk slow]
set pin_buffer [[lindex [[[$block findBTerm axi_clk] getNet] getITerms] 0] getInst]
lassign [$pin_buffer getLocation] x y
set dbu [$block getDbUnitsPerMicron]
set stage 0
while {1} {
  set net [[$pin_buffer findITerm X] getNet]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(CTS_DELAY_BUFFER) \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 5.44 * ($stage + 1)}]] \
    -buffer_name axi_clk_delay_$stage -net_name axi_clk_delay_$stage
  estimate_parasitics -placement
  set previous $axi_mean
  set axi_mean [mean_clock_arrival axi_clk slow]
  incr stage
  if {$axi_mean + ($axi_mean - $previous) / 2 >= $core_mean} {
    break
  }
}
puts [format "cts: %d delay buffers on axi_clk, mean arrival %.3f ns against %.3f ns on core_clk at the slow corner" \
  $stage $axi_mean $core_mean]

# Legalize the tree buffers
global_connect
detailed_placement
estimate_parasitics -placement

# Time the clocks as built, with the port delays counted from the mean arrival
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# Repair setup, then hold with a margin, at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
global_connect

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
set report_prefix 6_cts
set parasitics {estimate_parasitics -placement}
source flow/report_modes.tcl
report_design_area
write_db $::env(BUILD_DIR)/6_cts.odb
