# Timing ECO on the routed database
source flow/open.tcl
load_design 9_final.odb
set block [ord::get_db_block]
set final $::env(BUILD_DIR)/9_final
set eco $::env(BUILD_DIR)/8_eco

# Time both corners on the final parasitics, with the scan and test inputs free as in the other repairs
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
proc read_parasitics {} {
  read_spef -corner slow $::final.slow.spef
  read_spef -corner fast $::final.fast.spef
}
read_parasitics

# Count what fails
proc failures {} {
  set setup [llength [find_timing_paths -corner slow -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set hold [llength [find_timing_paths -corner fast -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  return [list $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
lassign [failures] setup hold slew capacitance
set antennas [check_antennas -report_file $eco.antennas_before.rpt]
puts "eco: $setup setup, $hold hold, $slew slew, $capacitance capacitance and $antennas antenna failures on the final layout"
if {!($setup || $hold || $slew || $capacitance || $antennas)} {
  puts "eco: nothing to repair"
  write_db $eco.odb
  exit
}

# Record each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair slew, setup and hold
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 1

# Put a delay cell ahead of each hold endpoint that repair left
set index 0
foreach path [find_timing_paths -corner fast -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[$pin is_top_level_port]} {
    continue
  }
  insert_buffer -buffer_cell $::env(HOLD_DELAY_CELL) -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name eco_hold_$index -net_name eco_hold_$index
  incr index
}
puts "eco: $index delay cells inserted by hand"

# Buffer each SRAM input whose net breaks the antenna rules, beside its pin, since the SRAM's small gate area
# leaves a diode little to mend
set file [open $eco.antennas_before.rpt]
set net_name ""
set index 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^Net: (\S+)} $line -> net_name]} {
    continue
  }
  if {![regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst_name pin_name]} {
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [[$inst findITerm $pin_name] getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  set pin [get_pins $inst_name/$pin_name]
  insert_buffer -buffer_cell $::env(ANTENNA_BUFFER) -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_antenna_$index -net_name eco_antenna_$index
  incr index
}
close $file
puts "eco: $index SRAM inputs buffered for antennas"

# Legalize only the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
puts "eco: [llength $changed] cells added or resized"

# Remove the wires of every net whose pins changed or moved, then route them again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $eco.drc.rpt -verbose 1

# Repair the antennas that the new wires break, and route again, at most twice
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas $::env(DIODE_CELL) -iterations 1
  global_connect
  detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $eco.drc.rpt -verbose 1
}
set violations 0
if {[file exists $eco.drc.rpt]} {
  set file [open $eco.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
if {$violations || [check_antennas -report_file $eco.antennas.rpt]} {
  write_db $eco.failed.odb
  error "eco: $violations routing violations after the ECO, see 8_eco.failed.odb"
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $eco.odb
