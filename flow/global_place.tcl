# Global placement
source flow/open.tcl
load_design 3_pdn.odb
read_sdc $::env(FUNC_SDC)

# Leave the scan and test inputs free in the flow, so that their nets get port buffers and repair
unset_case_analysis [get_ports {scan_en test_mode}]

# Drop the synthesis buffers
remove_buffers

# Place for timing; routability rests on the channels and the density
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Stitch the scan chains by location. A revision that starts from the frozen netlist keeps its chains as they
# are, in their order, so it is not stitched again
if {$::env(NETLIST_START) eq "frozen"} {
  puts "scan: the chains of the frozen netlist are kept"
} else {
  source flow/scan_chains.tcl
}

# The scan netlist: after scan replacement and stitching, ahead of port buffers, without taps. The short
# revision starts from the base revision's copy of it (make frozen-netlist).
write_verilog -remove_cells $::env(TAP_CELL) $::env(BUILD_DIR)/4_scan.v

# Buffer the ports, scan ports included
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
global_connect

# Report
estimate_parasitics -placement
report_design_area
write_db $::env(BUILD_DIR)/4_gpl.odb
