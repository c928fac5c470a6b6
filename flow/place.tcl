# Repair and detailed placement
source flow/open.tcl
load_design 4_gpl.odb
read_sdc $::env(FUNC_SDC)

# Leave the scan and test inputs free in the flow, so that repair buffers their nets
unset_case_analysis [get_ports {scan_en test_mode}]

# Distribute the synchronized core reset by a planned buffer tree
source flow/reset_tree.tcl

# Repair slew, capacitance and fanout, with a margin for the routed wires
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Connect the supply pins of the new buffers
global_connect

# Legalize, keeping tie cells one site from their neighbours (npc.2), and shorten wires
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
improve_placement
optimize_mirroring

# Repair again, since legalization and wire shortening move buffers away from the SRAM pins
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
global_connect
detailed_placement
check_placement -verbose

# Check that the grid reaches every cell
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing
set report_prefix 5_place
source flow/report.tcl
report_design_area
write_db $::env(BUILD_DIR)/5_place.odb
