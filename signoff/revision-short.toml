# Short revision, from the frozen netlist

# The frozen netlist stands in for synthesis, as the floorplan stage checked it against its digest
[files]
synth = "build/short/1_frozen.v"

# Its scan is already in place, so equivalence compares the scan paths too; the comparison with the RTL holds
# scan_en low and leaves the scan ports out, as for the base revision
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the frozen netlist already holds the base revision's scan flops and its twelve stitched chains, which the short flow keeps in their order"

# Only sizes, buffers, inverter pairs, clones and swaps of like pins may differ from the frozen netlist
[frozen]
start = "build/short/1_frozen.v"
keep = ["ports", "logic"]
reason = "the short revision is the base revision's scan netlist placed, clocked and routed again in the shorter outline, and its logic must not change"

# The kept pins must fail on a pin moved by one track
[[fault]]
name = "moved_pin"
build = "openroad -python -no_splash -threads 4 tests/cases/moved_pin.py build/short/9_final.odb build/short/9_final.odb"
command = "make check-pins"
says = "check_pins: FAIL west pin rpt_valid moved"
needs = ["build/short/9_final.odb", "build/base/9_final.odb"]
