# The base revision, included by signoff/pce.toml: synthesized from the RTL, with scan added by the flow

[files]
synth = "build/base/1_synth.v"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops at the floorplan and stitches twelve chains after global placement"
