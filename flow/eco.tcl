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
puts "eco: $setup setup, $hold hold, $slew slew and $capacitance capacitance failures on the final parasitics"
if {!($setup || $hold || $slew || $capacitance)} {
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
  set name [get_full_name [get_property $path endpoint]]
  if {[llength [get_ports -quiet $name]]} {
    continue
  }
  set pin [get_pins $name]
  insert_buffer -buffer_cell $::env(HOLD_DELAY_CELL) -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name eco_hold_$index -net_name eco_hold_$index
  incr index
}
puts "eco: $index delay cells inserted by hand"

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
