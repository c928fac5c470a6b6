# Final database, netlist and parasitics
source flow/open.tcl
load_design $::env(FINAL_SOURCE)
set final $::env(BUILD_DIR)/9_final

# Write the database, DEF and netlist ahead of extraction, which drops the router's patches
write_db $final.odb
write_def $final.def
write_verilog -remove_cells $::env(FILL_CELLS) $final.v

# Extract each corner with the kit's rules, max RC for the slow corner and min RC for the fast one
foreach corner {slow fast} rules $::env(EXTRACTION_RULES) {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules
  write_spef $final.$corner.spef
  puts "final: $final.$corner.spef from [file tail $rules]"
}

# Report timing on the extracted parasitics
set ::clock_tree_built 1
set report_prefix 9_final
set parasitics "read_spef -corner slow $final.slow.spef; read_spef -corner fast $final.fast.spef"
source flow/report_modes.tcl
report_design_area
