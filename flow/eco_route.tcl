# ECO routing, sourced by flow/eco.tcl. The caller defines eco_elapsed, the time since its round started.

# Route, and when the router stops with DRT-1231, remove the wires of the nets whose pins it names and route
# again, pin access included. A few untouched nets come back from the database split at an old worker box edge
# on their own pin, and a worker box that ends there but holds none of the pin's access points has no way into
# the pin. The retry runs pin access again: in run base-13 a retry that kept the stopped attempt's access
# (-no_pin_access) stalled at 1,780 routing violations.
proc route_eco {options count} {
  upvar $count cut
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 10} {incr attempt} {
    if {![catch {tee -variable log [list detailed_route {*}$options]} message]} {
      return
    }

    # Pass on any other error
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$pins eq ""} {
      error $message
    }

    # Remove the wires of each named pin's net
    set removed 0
    foreach {line name} $pins {
      set slash [string last / $name]
      set owner [string range $name 0 [expr {$slash - 1}]]
      set term [string range $name [expr {$slash + 1}] end]
      set net NULL
      if {$owner eq "PIN"} {
        set bterm [$block findBTerm $term]
        if {$bterm ne "NULL"} {
          set net [$bterm getNet]
        }
      } elseif {[set inst [$block findInst $owner]] ne "NULL" && [set iterm [$inst findITerm $term]] ne "NULL"} {
        set net [$iterm getNet]
      }
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      puts "eco: [$net getName] routed again, its pin $name has no access point in a worker box"
      incr removed
    }
    if {!$removed} {
      error "eco: detailed_route stopped with DRT-1231 on pins whose nets have no wires to remove"
    }
    incr cut $removed
  }
  error "eco: detailed_route stopped with DRT-1231 [expr {$attempt - 1}] times"
}

# The untouched nets that end on one of their own pins at a gcell edge, where the router may have cut them at
# the edge of a worker box
proc edge_end_nets {touched} {
  set block [ord::get_db_block]
  set edges_x [dict create]
  set edges_y [dict create]
  set grid [$block getGCellGrid]
  foreach x [$grid getGridX] {
    dict set edges_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set edges_y $y 1
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
      continue
    }
    set ends {}
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      set point [$path cget -point]
      if {[dict exists $edges_x [$point getX]] || [dict exists $edges_y [$point getY]]} {
        lappend ends [$point getX] [$point getY] [[$path cget -layer] getName]
      }
      while {[$iterator getNextShape $shape]} {
        set point [$shape cget -point]
        set layer [$shape cget -layer]
        if {$layer ne "NULL" && ([dict exists $edges_x [$point getX]] || [dict exists $edges_y [$point getY]])} {
          lappend ends [$point getX] [$point getY] [$layer getName]
        }
      }
    }
    set found 0
    foreach {x y layer} $ends {
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        set layers {}
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach geometry [$mpin getGeometry] {
            if {[$geometry getTechLayer] ne "NULL"} {
              lappend layers [[$geometry getTechLayer] getName]
            }
          }
        }
        if {$layer in $layers} {
          set found 1
          break
        }
      }
      if {$found} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# Routing violations in the router's last report
proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Route, then repair the antennas that the new wires break and route again, at most twice
proc route_round {options count} {
  upvar $count cut
  route_eco $options cut
  puts "eco: detailed_route done at [eco_elapsed]"
  for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas $::env(DIODE_CELL) -iterations 1
    global_connect
    route_eco $options cut
    puts "eco: antenna round [expr {$round + 1}] done at [eco_elapsed]"
  }
}

# Route the round: the touched nets first, and where that fails, the untouched nets that end on a pin at a
# gcell edge too, as the stage did up to release 1.0. Returns the number of untouched nets routed again.
proc eco_route {touched options report} {
  set cut 0
  set fallback ""
  if {[catch {route_round $options cut} message]} {
    set fallback "the route stopped: $message"
  } elseif {[set violations [route_violations $report]]} {
    set fallback "$violations routing violations were left"
  }
  if {$fallback ne ""} {
    puts "eco: $fallback; the wires of the untouched nets that end on a pin at a gcell edge are removed and routed again"
    set edge_nets [edge_end_nets $touched]
    foreach net $edge_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    incr cut [llength $edge_nets]
    puts "eco: [llength $edge_nets] untouched nets end on a pin at a gcell edge"
    route_round $options cut
  }
  return $cut
}
