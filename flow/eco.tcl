# Timing ECO round

# ECO_INPUT names a database in the build folder with its parasitics beside it. A clean check writes
# ECO_OUTPUT.clean and stops; otherwise the round repairs, routes again and writes ECO_OUTPUT.odb.
source flow/open.tcl
set input $::env(ECO_INPUT)

# Time since the round started, for the progress lines
set round_start [clock milliseconds]
proc eco_elapsed {} {
  return [format "%.0f s" [expr {([clock milliseconds] - $::round_start) / 1000.0}]]
}

load_design $input.odb
set block [ord::get_db_block]
set final $::env(BUILD_DIR)/$input
set eco $::env(BUILD_DIR)/$::env(ECO_OUTPUT)
file delete $eco.drc.rpt $eco.clean

# Worst capacitance check: pin, limit, load and slack, in pF
proc worst_capacitance {} {
  tee -quiet -variable report {report_check_types -max_capacitance -digits 5}
  if {![regexp -line {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $report -> pin limit load slack]} {
    return [list "" 1 0 1]
  }
  return [list $pin $limit $load $slack]
}

# Count what fails: setup at the slow corner, hold at the fast one, slew, capacitance and fanout at both, and
# in the functional mode port registers far from the mean
proc failures {mode} {
  set setup [llength [find_timing_paths -corner slow -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set hold [llength [find_timing_paths -corner fast -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  tee -quiet -variable report {report_check_types -max_capacitance -violators}
  set capacitance [regexp -all -line {\(VIOLATED\)} $report]
  tee -quiet -variable report {report_check_types -max_fanout -violators}
  set fanout [regexp -all -line {\(VIOLATED\)} $report]
  return [list $setup $hold [sta::max_slew_violation_count] $capacitance $fanout [llength [slow_clock_pins]] [expr {$mode eq "func" ? [llength [far_port_pins]] : 0}]]
}

# Read a mode's constraints and the parasitics. The functional mode leaves the scan and test inputs free, as
# in the other repairs; the shift mode holds them as its SDC says.
set ::clock_tree_built 1
proc read_mode {mode} {
  set final $::env(BUILD_DIR)/$::env(ECO_INPUT)
  if {$mode eq "func"} {
    read_sdc $::env(FUNC_SDC)
    unset_case_analysis [get_ports {scan_en test_mode}]
  } else {
    read_sdc $::env(SHIFT_SDC)
  }
  read_spef -corner slow $final.slow.spef
  read_spef -corner fast $final.fast.spef
}

# A pin on a clock network
proc clock_pin {pin} {
  return [expr {[llength [get_property $pin clocks]] > 0}]
}

# Input pins on a clock network whose slew at either corner exceeds ECO_CLOCK_SLEW, below the cells' limit,
# since sign-off's extraction can read a clock pin's slew a little higher than this one (short-10: 1.501 ns
# at a pin that passed here). A clock-path limit given by set_max_transition -clock_path did not change the
# count of sta::max_slew_violation_count here, so the pins are compared one by one.
proc slow_clock_pins {} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "input" && [clock_pin $pin]
        && [get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
      lappend found $pin
    }
  }
  return $found
}

# The names of the port registers: the registers that capture a data or scan input, or launch a data or scan
# output. Sign-off holds their clock arrivals near their clock's mean arrival at every corner (the
# specification, section Clock and reset distribution); the clock, reset, scan enable and test mode inputs are left out, since
# they reach every register. No round adds or removes a register, so the set is found once.
proc port_registers {} {
  set skip [concat $::env(ASYNC_INPUTS) scan_en test_mode]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skip [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $skip} {
      lappend inputs $port
    }
  }
  set names [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $names
}

# The mean arrival of each clock at its registers, by clock and corner, and the clock pins of the port
# registers as a list of {pin clock}, from the arrival measure that the SDC's port budgets use
proc port_clock_pins {} {
  set means [dict create]
  set found {}
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins clock_means
    dict set means $name $clock_means
    dict for {pin corners} $pins {
      if {[dict exists $::port_registers [get_full_name [$pin instance]]]} {
        lappend found [list $pin $name]
      }
    }
  }
  return [list $means $found]
}

# The largest distance, in seconds, of a port register's clock arrival from its clock's mean at any corner
proc port_offset {pin clock means} {
  set offset 0
  dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock] {
    set offset [expr {max($offset, abs($time - [dict get $means $clock $corner]))}]
  }
  return $offset
}

# Port register clock pins farther than ECO_PORT_SKEW from their clock's mean arrival, as {pin clock offset}
proc far_port_pins {} {
  lassign [port_clock_pins] means pins
  set found {}
  foreach item $pins {
    lassign $item pin clock
    set offset [port_offset $pin $clock $means]
    if {$offset > $::env(ECO_PORT_SKEW) * 1e-9} {
      lappend found [list $pin $clock $offset]
    }
  }
  return $found
}

# Check both modes; the port registers are found, and their clock arrivals judged, in the functional mode,
# whose free scan enable lets both the data and the scan inputs reach them
set total 0
foreach mode {shift func} {
  read_mode $mode
  if {$mode eq "func"} {
    set ::port_registers [port_registers]
    puts "eco: [llength [lindex [port_clock_pins] 1]] port register clock pins"
  }
  lassign [failures $mode] setup hold slew capacitance fanout clock_slew port_skew
  puts "eco: $::env(ECO_OUTPUT) $mode: $setup setup, $hold hold, $slew slew, $capacitance capacitance, $fanout fanout failures, $clock_slew clock pins over $::env(ECO_CLOCK_SLEW) ns, $port_skew port registers over $::env(ECO_PORT_SKEW) ns from the mean on $input"
  dict set failing $mode [expr {$setup + $hold + $slew + $capacitance + $fanout + $clock_slew + $port_skew}]
  incr total [dict get $failing $mode]
}
set antennas [check_antennas -report_file $eco.antennas_before.rpt]
puts "eco: $::env(ECO_OUTPUT): $antennas antenna nets on $input"
puts "eco: check done at [eco_elapsed]"
if {!($total || $antennas)} {
  puts "eco: $::env(ECO_OUTPUT): nothing to repair"
  close [open $eco.clean w]
  exit
}
if {$::env(ECO_CHECK_ONLY)} {
  error "eco: $::env(ECO_OUTPUT): failures remain after the last round of repair"
}

# Repair works in the functional mode, whose free scan and test inputs also time the shift paths; the last
# read was that mode's. A failure that it leaves in the shift mode shows in the next round's check.

# The buffers that repair adds are timed on nets without extracted parasitics until the next round, so give
# them drive to spare
set_dont_use $::env(ECO_DONT_USE)

# Record each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# Record each signal net's pins, since a pin swap or a removed buffer changes a net's pins without moving or
# resizing a cell: in short-11 setup repair swapped the inputs of an o2111ai_4 on an SRAM data path in each
# round, the swapped nets kept their wires to the old pins, and the extracted path stayed 0.5 ns short
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins]
remove_fillers
global_route -start_incremental
# Names of the cells and nets that this round adds
set prefix [string map {8_ ""} $::env(ECO_OUTPUT)]
set dbu [$block getDbUnitsPerMicron]

# Buffer each SRAM input that breaks the antenna rules or its slew limit, beside its pin, since the SRAM's small
# gate area leaves a diode little to mend and repair_design leaves some of these pins slow
set inputs [dict create]
set file [open $eco.antennas_before.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s+Pin:\s+(\S+/\S+) } $line -> name]} {
    dict set inputs $name antenna
  }
}
close $file
tee -quiet -variable report {report_check_types -max_slew -violators}
foreach {line name} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $report] {
  set pin [get_pins -quiet $name]
  if {$pin ne "" && ![clock_pin $pin] && ![dict exists $inputs $name]} {
    dict set inputs $name slew
  }
}
set slow_clock_pins [slow_clock_pins]
set index 0
dict for {name reason} $inputs {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock] || [$iterm getIoType] ne "INPUT"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $::env(ANTENNA_BUFFER) -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name ${prefix}_input_$index -net_name ${prefix}_input_$index
  puts "eco: $name buffered for $reason"
  incr index
}
puts "eco: $index SRAM inputs buffered"

# Give the driver of each clock pin over ECO_CLOCK_SLEW the next larger size of its cell, which repair_design
# leaves alone since it skips clock nets; setup and hold repair below time the moved arrivals. A driver
# without a larger size gets a second cell of its kind, at the middle of its slow loads, to drive them: in
# short-10 a clkbuf_16 at the root of the orderer's bank 0 head clock subtree drove 2.5 mm of wire, since
# the global route, and the route again of that net alone, took it 500 um north around the crowded centre.
proc excluded_cell {name} {
  foreach pattern [concat $::env(DONT_USE_CELLS) $::env(ECO_DONT_USE)] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set resized 0
set drivers [dict create]
foreach pin $slow_clock_pins {
  set driver ""
  foreach other [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver ne ""} {
    dict set drivers [$driver getName] $driver
    puts "eco: clock pin [get_full_name $pin] at [format %.3f [get_property $pin slew_max]] ns, driven by [$driver getName] ([[$driver getMaster] getName])"
  } else {
    puts "eco: clock pin [get_full_name $pin] has no cell driver"
  }
}
set slow_loads [dict create]
foreach pin $slow_clock_pins {
  foreach other [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$other isOutputSignal]} {
      dict lappend slow_loads [[$other getInst] getName] $pin
    }
  }
}
set split 0
dict for {name driver} $drivers {
  set master [[$driver getMaster] getName]
  set larger ""
  if {[regexp {^(.*_)(\d+)$} $master -> family size]} {
    set best 0
    foreach cell [get_lib_cells -quiet */${family}*] {
      set other [get_name $cell]
      set other_size [string range $other [string length $family] end]
      if {[string first $family $other] == 0 && [string is digit -strict $other_size] && $other_size > $size
          && ($best == 0 || $other_size < $best) && ![excluded_cell $other]} {
        set best $other_size
        set larger $other
      }
    }
  }
  if {$larger eq ""} {
    set loads [dict get $slow_loads $name]
    set x 0
    set y 0
    foreach pin $loads {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set n [llength $loads]
    insert_buffer -buffer_cell $master -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
      -location [list [expr {$x / double($n * $dbu)}] [expr {$y / double($n * $dbu)}]] \
      -buffer_name ${prefix}_clock_$split -net_name ${prefix}_clock_$split
    puts "eco: clock driver $name ($master) has no larger size, a second $master drives its $n slow loads"
    incr split
    continue
  }
  replace_cell [get_cells $name] $larger
  puts "eco: clock driver $name resized from $master to $larger for slew"
  incr resized
}
puts "eco: [llength $slow_clock_pins] clock pins over $::env(ECO_CLOCK_SLEW) ns, $resized clock drivers resized, $split split"

# Bring back each port register farther than ECO_PORT_SKEW from its clock's mean arrival by giving the delay
# cell ahead of its leaf buffer (the clock tree stage's leaf balance) another cell of LEAF_DELAY_CELLS: of
# the cells that put every port register of the leaf within ECO_PORT_SKEW less 50 ps of the mean, the one
# that moves the leaf least; without such a cell, the one that leaves the leaf's farthest port register
# nearest. The means are taken once, since one leaf holds few of the registers. In short-11 the split of a
# slow clock net above moved core_clk's mean arrival 63 ps earlier, and two port registers in the crowded
# centre, whose leaves the balance had given slow delay cells on placement estimates, ended 0.53 ns after
# it at sign-off, against 0.5.
# The largest offset of a leaf's port registers from the mean and their mean arrival at the slow corner
proc leaf_state {leaf_pins means} {
  sta::worst_slack_cmd max
  set worst 0
  set sum 0
  foreach item $leaf_pins {
    lassign $item pin clock
    set worst [expr {max($worst, [port_offset $pin $clock $means])}]
    set sum [expr {$sum + [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock slow]}]
  }
  return [list $worst [expr {$sum / [llength $leaf_pins]}]]
}
set far [far_port_pins]
lassign [port_clock_pins] means port_pins
set aim [expr {($::env(ECO_PORT_SKEW) - 0.05) * 1e-9}]
set delays [dict create]
foreach item $far {
  lassign $item pin clock offset
  set driver ""
  foreach other [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  set delay [expr {$driver eq "" ? "NULL" : [$block findInst [$driver getName]_delay]}]
  if {$delay eq "NULL"} {
    puts "eco: port register clock pin [get_full_name $pin] [format %.3f [expr {$offset * 1e9}]] ns from the mean has no leaf delay cell, left as it is"
    continue
  }
  dict set delays [$delay getName] [[[$driver findITerm X] getNet] getName]
  puts "eco: port register clock pin [get_full_name $pin] [format %.3f [expr {$offset * 1e9}]] ns from the mean, behind [$delay getName] ([[$delay getMaster] getName])"
}
set rebalanced 0
dict for {name leaf_net} $delays {
  set leaf_pins {}
  foreach item $port_pins {
    lassign $item pin clock
    if {[[[sta::sta_to_db_pin $pin] getNet] getName] eq $leaf_net} {
      lappend leaf_pins $item
    }
  }
  set cell [get_cells $name]
  set master [[[$block findInst $name] getMaster] getName]
  lassign [leaf_state $leaf_pins $means] worst_before arrival_before
  set best ""
  foreach candidate $::env(LEAF_DELAY_CELLS) {
    replace_cell $cell $candidate
    lassign [leaf_state $leaf_pins $means] worst arrival
    set move [expr {abs($arrival - $arrival_before)}]
    if {$best eq "" || ($worst <= $aim && ($best_worst > $aim || $move < $best_move))
        || ($worst > $aim && $best_worst > $aim && $worst < $best_worst)} {
      lassign [list $candidate $worst $move] best best_worst best_move
    }
  }
  replace_cell $cell $best
  if {$best ne $master} {
    incr rebalanced
  }
  puts [format "eco: %s from %s to %s, its %d port registers at most %.3f ns from the mean, before %.3f ns, the leaf moved %.3f ns" \
    $name [string map {sky130_fd_sc_hd__ {}} $master] [string map {sky130_fd_sc_hd__ {}} $best] [llength $leaf_pins] \
    [expr {$best_worst * 1e9}] [expr {$worst_before * 1e9}] [expr {$best_move * 1e9}]]
}
puts "eco: [llength $far] port registers over $::env(ECO_PORT_SKEW) ns from the mean, $rebalanced leaf delay cells changed"

# Buffer each SRAM output within a tenth of its capacitance limit, beside its pin, so that the macro drives
# only a short stub
set index 0
while {$index < 20} {
  lassign [worst_capacitance] name limit load slack
  set pin [get_pins -quiet $name]
  if {$pin eq "" || $slack >= 0.1 * $limit} {
    break
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock] || [$iterm getIoType] ne "OUTPUT"} {
    break
  }
  lassign [$iterm getAvgXY] found x y
  set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  insert_buffer -buffer_cell $::env(ANTENNA_BUFFER) -net [get_nets -of_objects $pin] -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name ${prefix}_load_$index -net_name ${prefix}_load_$index
  puts "eco: $name loaded [format %.2f [expr {$load * 1e3}]] fF of [format %.2f [expr {$limit * 1e3}]] fF, buffered"
  incr index
}

# Repair slew, capacitance, fanout, setup and hold in the functional mode
repair_design -slew_margin 10 -cap_margin 10
puts "eco: SRAM buffers and repair_design done at [eco_elapsed]"
# Setup repair swaps no pins: in short-11 it swapped the B1 and C1 inputs of an o2111ai_4 on an SRAM data
# path in rounds 4 and 5 and counted the path at +0.10 ns, and the extracted layout, with the swapped nets
# routed again, kept it at -0.48 ns (1.19 ns through the gate, against 1.21 ns before the swap).
# When the resizer can't rebuild a net's tree from its global route (RSZ-0074), as on nets that an
# earlier round had routed again (runs short-3 and short-9), keep what setup repair has done, mark the
# named net dont-touch so that repair leaves it as it is, and repair again, at most ECO_SETUP_RETRIES
# times. In short-9 the repair of round 3 stopped after one change, and the round after it still failed
# setup by 0.126 ns. Another stop of the resizer, or one without a named net, ends the repair with its
# changes so far, and an error of any other tool fails the round; the next round's check times the result on its extraction. The marks are taken off before hold
# repair, so the written database has none of them.
set setup_retries [expr {[info exists ::env(ECO_SETUP_RETRIES)] ? $::env(ECO_SETUP_RETRIES) : 3}]
set setup_kept {}
while 1 {
  set setup_log ""
  if {![catch {tee -variable setup_log [list repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_pin_swap]} message]} {
    break
  }
  set net ""
  regexp {RSZ-0074\].*? net '([^']+)'} "$setup_log $message" -> net
  if {$net ne "" && [get_nets -quiet $net] ne "" && $net ni $setup_kept && [llength $setup_kept] < $setup_retries} {
    lappend setup_kept $net
    set_dont_touch [get_nets $net]
    puts "eco: setup repair stopped on RSZ-0074 at net $net, kept as it is, repair again ([llength $setup_kept] of $setup_retries)"
    continue
  }
  # An error of another tool, such as a bad argument, is a fault of this script: fail the round
  if {![string match "RSZ-*" $message]} {
    error "eco: setup repair failed ($message)"
  }
  puts "eco: setup repair stopped ($message), the round goes on with its changes so far"
  break
}
foreach net $setup_kept {
  unset_dont_touch [get_nets $net]
}
puts "eco: setup repair done at [eco_elapsed]"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 1
puts "eco: hold repair done at [eco_elapsed]"

# Buffer, beside its driver, each load pin that repair left over its slew limit, such as the far end of a long
# net from a flop that has no larger size
set index 0
tee -quiet -variable report {report_check_types -max_slew -violators}
foreach {line name} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $report] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input" || [clock_pin $pin]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name ${prefix}_slew_$index -net_name ${prefix}_slew_$index
  puts "eco: $name buffered beside its driver for slew"
  incr index
}

# Put a delay cell ahead of each hold endpoint that repair left
set index 0
foreach path [find_timing_paths -corner fast -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[$pin is_top_level_port]} {
    continue
  }
  insert_buffer -buffer_cell $::env(HOLD_DELAY_CELL) -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name ${prefix}_hold_$index -net_name ${prefix}_hold_$index
  incr index
}
puts "eco: $index delay cells inserted by hand"
puts "eco: buffers by hand done at [eco_elapsed]"

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
puts "eco: detailed_placement done at [eco_elapsed]"

# Drop the tie padding again before the placement check. The route stage's diodes may already abut a tie
# cell, and that stage checks without padding too.
set_placement_padding -masters $::env(TIE_CELL) -left 0 -right 0

# Remove the wires of every net whose pins changed or moved
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set rewired 0
dict for {name pins} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] ne $pins && ![dict exists $touched $name]} {
    dict set touched $name [$block findNet $name]
    incr rewired
  }
}
puts "eco: $changed cells added, resized or moved, $rewired more nets with other pins (pin swaps, removed cells), [dict size $touched] nets touched"

# Route the touched nets again
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
puts "eco: global_route done at [eco_elapsed]"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_options [list -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $eco.drc.rpt -verbose 1]

source flow/eco_route.tcl
set cut [eco_route $touched $route_options $eco.drc.rpt]
set violations [route_violations $eco.drc.rpt]
set antennas [check_antennas -report_file $eco.antennas.rpt]
puts "eco: $violations routing violations and $antennas antenna nets after the ECO"
puts "eco: [expr {[dict size $touched] + $cut}] nets routed again in all, $cut of them untouched"
if {$violations} {
  write_db $eco.failed.odb
  error "eco: the routed database fails, see [file tail $eco].failed.odb"
}

# An antenna net that the diodes did not mend goes to the next round, whose check buffers it at an SRAM pin
if {$antennas} {
  puts "eco: $antennas antenna nets left to the next round"
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $eco.odb
puts "eco: $eco.odb written at [eco_elapsed]"
