# Detailed route
source flow/open.tcl
load_design 7_grt.odb
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/8_route

# Drop the ECO of an earlier route
file delete $::env(BUILD_DIR)/8_eco.odb

# Route signals and clocks on met1 to met4
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_options [list -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $reports.drc.rpt -verbose 1]
detailed_route {*}$route_options

# Repair the antennas that the routed wires break, and route again, at most three times
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $::env(DIODE_CELL) -iterations 1
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $reports.antennas.rpt

# Count the router's violations and the nets left without wires
set violations 0
if {[file exists $reports.drc.rpt]} {
  set file [open $reports.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
puts "route: $violations violations, [llength $unrouted] unrouted nets [lrange $unrouted 0 9]"
if {$violations || [llength $unrouted]} {
  write_db $::env(BUILD_DIR)/8_route_failed.odb
  error "route: the routed database fails, see 8_route_failed.odb"
}

# Leave the antenna nets that three rounds did not mend to the ECO, which buffers the SRAM pins among them
set antennas [check_antennas]
if {$antennas} {
  utl::warn FLW 2 "route: $antennas nets still break the antenna rules, see 8_route.antennas.rpt; run make eco"
}

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

report_design_area
write_db $::env(BUILD_DIR)/8_route.odb
write_def $::env(BUILD_DIR)/8_route.def
