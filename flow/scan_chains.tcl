# Scan chains by location
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_port {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# Order flops up the west half of a group and down its east half, snaking across bins of rows
proc snake {flops} {
  set bin [expr {25.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set by_x [lsort -integer -index 0 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set rows [dict create]
    foreach flop $part {
      dict lappend rows [expr {int([lindex $flop 1] / $bin)}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction < 0} {
      set keys [lreverse $keys]
    }
    set turn 0
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $rows $key]]
      if {$turn % 2} {
        set row [lreverse $row]
      }
      incr turn
      lappend order {*}$row
    }
  }
  return $order
}

# Sort the scan flops by clock
set domains [dict create core_clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    error "scan: [$inst getName] is clocked by '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $x $y $inst]
}

# Split each clock's flops into stripes from west to east, one per chain
set chains {}
foreach {clock first count} [list core_clk 0 $::env(SCAN_CHAINS_CORE) axi_clk $::env(SCAN_CHAINS_CORE) $::env(SCAN_CHAINS_AXI)] {
  set flops [lsort -integer -index 0 [dict get $domains $clock]]
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  if {$size > $::env(SCAN_MAX_LENGTH)} {
    utl::warn FLW 1 "scan: $clock has [llength $flops] flops, so its $count chains exceed $::env(SCAN_MAX_LENGTH) flops"
  }
  for {set index 0} {$index < $count} {incr index} {
    set stripe [lrange $flops [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    lappend chains [expr {$first + $index}] [snake $stripe]
  }
}

# Find the net that a port drives, past its input buffer
proc port_load_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[string match *buf* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  return $net
}

# Drive an output port from a chain's last flop in place of the tie cell that held it low
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set port_net [$bterm getNet]
  set tie_net $port_net
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match *buf* [[$driver getMaster] getName]]} {
      set tie_net [[$driver findITerm A] getNet]
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $net
    }
  }
  if {$tie_net eq $port_net} {
    $bterm connect $net
  }
  foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    if {![string match *conb* [[$tie getMaster] getName]]} {
      error "scan: $name was driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $tie_net
}

# Connect each chain from its scan_in pin to its scan_out pin
foreach {index flops} $chains {
  set previous [port_load_net "scan_in\[$index\]"]
  foreach flop $flops {
    set inst [lindex $flop 2]
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  drive_port "scan_out\[$index\]" $previous
  puts "scan: chain $index has [llength $flops] flops"
}
