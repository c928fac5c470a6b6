# Hand-off views
set final $::env(BUILD_DIR)/9_final
set views $::env(BUILD_DIR)/views
set corner $::env(VIEW_CORNER)
file mkdir $views

# Abstract, netlist, parasitics and constraints
if {$corner eq "abstract"} {
  read_db $final.odb
  write_abstract_lef -bloat_occupied_layers $views/pce.lef
  exec gzip -n -c $final.v > $views/pce.v.gz
  foreach name {slow fast} {
    file copy -force $final.$name.spef $views/pce.$name.spef
  }
  file copy -force $::env(FUNC_SDC) $views/pce.func.sdc
  file copy -force $::env(SHIFT_SDC) $views/pce.shift.sdc
  puts "views: [join [lsort [glob -tails -directory $views *]] {, }]"
  exit
}

# Load this corner alone, since with several loaded every model gets the slow corner's clock-to-output
read_liberty [expr {$corner eq "slow" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_db $final.odb
read_spef $final.$corner.spef

# Leave the input driving cells out of the constraints, since the model would add the driver into every arc
set sdc $views/pce.model.sdc
set file [open $::env(FUNC_SDC)]
set text [read $file]
close $file
set file [open $sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $file $line
  }
}
close $file

# Time the clocks as built, then read the parasitics again for the port loads
set ::clock_tree_built 1
read_sdc $sdc
read_spef $final.$corner.spef
write_timing_model -library_name pce_$corner -cell_name pce $views/pce_$corner.lib
puts "views: $views/pce_$corner.lib"
