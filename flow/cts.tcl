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

# Build both trees
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -macro_clustering_max_diameter $::env(CTS_GATE_DIAMETER) -apply_ndr none -repair_clock_nets

# Drive each tree from a buffer at its pin, since the port's own driver is a buf_2
foreach port {core_clk axi_clk} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $::env(CTS_ROOT_BUFFER) \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu) + 30.0}]] \
    -buffer_name ${port}_pin_buffer -net_name ${port}_pin
}

# Find the ungated leaf nets of a clock, each with its driver's place
proc leaf_nets {port} {
  set leaves {}
  set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set is_leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master in $::env(CTS_BUFFERS) || $master eq $::env(CTS_ROOT_BUFFER)} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match *dlclkp* $master]} {
          set is_leaf 1
        }
      }
      if {$is_leaf} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend leaves [list $net $x $y]
          }
        }
      }
    }
    set front $next
  }
  return $leaves
}

# Hang each SRAM clock pin on the nearest ungated leaf net of its clock
foreach {iterm port} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach leaf [leaf_nets $port] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Cluster sinks by halving the longer side until each cluster spans at most the given half perimeter
proc leaf_clusters {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || $width + $height <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_clusters [lrange $sorted 0 $half-1] $span] [leaf_clusters [lrange $sorted $half end] $span]]
}

# Split each leaf net that spans more than LEAF_SPAN into clusters, each behind a buffer at its centre. Leaf
# nets are routed on the signal layers down to met1, so a long one gives its clock pins slow edges; the nets
# to the new buffers are no longer leaves and take the clock layers.
set dbu [$block getDbUnitsPerMicron]
set span [expr {$::env(LEAF_SPAN) * $dbu}]
set cluster_span [expr {$::env(LEAF_CLUSTER_SPAN) * $dbu}]
set leaf_buffer [[ord::get_db] findMaster $::env(LEAF_BUFFER)]
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver [list $iterm $x $y]
    } elseif {[string match -nocase clk* [[$iterm getMTerm] getName]] &&
              ![string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$driver eq "" || [llength $sinks] == 0 ||
      [[[[lindex $driver 0] getInst] getMaster] getName] ni [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]} {
    continue
  }
  set xs [lmap sink [concat [list $driver] $sinks] {lindex $sink 1}]
  set ys [lmap sink [concat [list $driver] $sinks] {lindex $sink 2}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $span} {
    continue
  }
  foreach cluster [leaf_clusters $sinks $cluster_span] {
    set name leaf_split_$split_buffers
    set buffer [odb::dbInst_create $block $leaf_buffer $name]
    set leaf [odb::dbNet_create $block $name]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    set x_sum 0
    set y_sum 0
    foreach sink $cluster {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $leaf
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    $buffer setLocation [expr {$x_sum / [llength $cluster]}] [expr {$y_sum / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    incr split_buffers
  }
  incr split_nets
}
puts "cts: $split_nets leaf nets over $::env(LEAF_SPAN) um split behind $split_buffers $::env(LEAF_BUFFER) buffers"
repair_clock_nets
global_connect
detailed_placement

# Delay the axi_clk tree to the mean arrival of core_clk at the slow corner, since every AXI transfer crosses
# between the two clocks
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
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
