# Placement gate for continuous integration
source flow/open.tcl
load_design $::env(CHECK_ODB)
set failures 0
set shown [dict create]

# Print the first few failures of each kind and count them all
proc fail {kind text} {
  global failures shown
  dict incr shown $kind
  if {[dict get $shown $kind] <= 10} {
    puts "ci-checks: FAIL $kind: $text"
  }
  incr failures
}

# Read the mode's constraints, which must not warn (a name that matches nothing warns)
set sdc $::env(CHECK_SDC)
tee -variable sdc_log "read_sdc $sdc"
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR|[Ww]arning:|[Ee]rror:} $line]} {
    fail sdc "$sdc: $line"
  }
}

# Every endpoint constrained, where a synchronizer input counts when the reset's maximum delay bounds it
estimate_parasitics -placement
set async_ports [get_ports $::env(ASYNC_INPUTS)]
tee -quiet -variable endpoints {check_setup -verbose -unconstrained_endpoints}
foreach line [lrange [split [string trim $endpoints] "\n"] 1 end] {
  set endpoint [string trim $line]
  set target [concat [get_pins -quiet $endpoint] [get_ports -quiet $endpoint]]
  set bound [expr {[llength $target] ? [find_timing_paths -from $async_ports -to $target -path_delay max] : {}}]
  if {[llength $bound] && [get_property [lindex $bound 0] slack] < 1e6} {
    puts "ci-checks: $endpoint is bounded by the maximum delay from [get_full_name [get_property [lindex $bound 0] startpoint]]"
    continue
  }
  fail unconstrained $endpoint
}

# Every register clocked, except SRAM ports whose clock pin is tied off
tee -quiet -variable unclocked {check_setup -verbose -no_clock}
foreach line [lrange [split [string trim $unclocked] "\n"] 1 end] {
  set pin [get_pins [string trim $line]]
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1 || ![string match *conb* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    fail unclocked "[string trim $line]"
  }
}

# Every input delayed, except the asynchronous resets
tee -quiet -variable inputs {check_setup -verbose -no_input_delay}
foreach line [lrange [split [string trim $inputs] "\n"] 1 end] {
  if {[string trim $line] ni $::env(ASYNC_INPUTS)} {
    fail "input delay" "[string trim $line]"
  }
}

# No loops or clock conflicts
tee -quiet -variable others {check_setup -verbose -multiple_clock -loops -generated_clocks}
foreach line [split [string trim $others] "\n"] {
  if {$line ne ""} {
    fail check_setup "$line"
  }
}

# Macros fixed inside the core, on the manufacturing grid, clear of each other and of the keep-out
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set keepout [list 0 0 [expr {round($::env(KEEPOUT_WIDTH) * $dbu)}] [expr {round($::env(KEEPOUT_HEIGHT) * $dbu)}]]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macro "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macro "$name lies outside the core"
  }
  foreach value $corners {
    if {$value % $grid} {
      fail macro "$name is off the manufacturing grid"
      break
    }
  }
  foreach {other other_box} [concat $boxes [list keep-out $keepout]] {
    lassign $other_box x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail macro "$name overlaps $other"
    }
  }
  lappend boxes $name $corners
}

# Every supply pin on its supply net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# Each supply net joined up, reaching every SRAM and a block pin
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail supply "grid $net: $message"
  }
  if {![llength [[$block findNet $net] getBTerms]]} {
    fail supply "$net has no block pin"
  }
}

if {$failures} {
  puts "ci-checks: $failures failures ([join [lmap {kind count} $shown {string cat "$count $kind"}] {, }]) on $::env(CHECK_ODB) with $sdc"
  exit 1
}
puts "ci-checks: clean on $::env(CHECK_ODB) with $sdc"
