# The short revision, included by signoff/pce.toml with -D revision=short: the base outline less a strip of 3%
# of the height off the north edge, laid out from the frozen netlist, which is the base revision's netlist after
# scan replacement and chain stitching (netlist/pce_base_scan.v.gz, written by make frozen-netlist). The flow
# checks it against netlist/pce_base_scan.v.gz.sha256 before the floorplan reads it.

# The frozen netlist stands in for synthesis: equivalence is proved against it
[files]
synth = "netlist/pce_base_scan.v.gz"

# Its scan is already there, so equivalence compares it too, chains and scan_out ports included; the comparison
# with the RTL holds scan_en low and leaves the scan ports out, as for the base revision
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the frozen netlist already holds the base revision's scan flops and its twelve stitched chains, which the short flow keeps in their order"

# Only sizes, buffers, inverter pairs, clones and swaps of like pins may differ from the frozen netlist
[frozen]
start = "netlist/pce_base_scan.v.gz"
keep = ["ports", "logic"]
reason = "the short revision is the base revision's scan netlist placed, clocked and routed again in the shorter outline, and its logic must not change"

# The kept pins: the short database against the base one (scripts/check_pins.py), which must fail on a pin moved
# by one track
[[fault]]
name = "moved_pin"
build = "openroad -python -no_splash -threads 4 tests/cases/moved_pin.py build/short/9_final.odb build/short/9_final.odb"
command = "make check-pins"
says = "check_pins: FAIL west pin rpt_valid moved"
needs = ["build/short/9_final.odb", "build/base/9_final.odb"]
