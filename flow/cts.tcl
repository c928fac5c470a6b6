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
repair_clock_nets
global_connect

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
