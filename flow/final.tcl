# Final database, netlist and parasitics
source flow/open.tcl
# FINAL_NAME names the outputs in the build folder: 9_final, or a round's extraction in the ECO stage
set name [expr {[info exists ::env(FINAL_NAME)] ? $::env(FINAL_NAME) : "9_final"}]
set final $::env(BUILD_DIR)/$name
set step $::env(FINAL_STEP)

# Write the database, DEF and netlist ahead of extraction, which drops the router's patches
if {$step eq "write"} {
  load_design $::env(FINAL_SOURCE)

  # Rename each net that has the name of an instance, since a Verilog module holds nets and instances in one
  # name space, and netlist and SPEF readers take the two for one object
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set suffix 0
    while {[$block findNet ${name}_net$suffix] ne "NULL" || [$block findInst ${name}_net$suffix] ne "NULL"} {
      incr suffix
    }
    $net rename ${name}_net$suffix
    incr renamed
  }
  puts "final: $renamed nets renamed apart from instances of their names"
  write_db $final.odb
  write_def $final.def
  write_verilog -remove_cells $::env(FILL_CELLS) $final.v
  exit
}

# Extract one corner in each session with the kit's rules, max RC for the slow corner and min RC for the fast one
load_design $name.odb
set rules [lindex $::env(EXTRACTION_RULES) [lsearch {slow fast} $step]]
define_process_corner -ext_model_index 0 $step
extract_parasitics -ext_model_file $rules
write_spef $final.$step.spef
puts "final: $final.$step.spef from [file tail $rules]"

# Report timing on both corners' parasitics once the last is written
if {$step eq "fast"} {
  set ::clock_tree_built 1
  set report_prefix $name
  set parasitics "read_spef -corner slow $final.slow.spef; read_spef -corner fast $final.fast.spef"
  source flow/report_modes.tcl
  report_design_area
}
