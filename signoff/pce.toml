include = "signoff/pce.limits.toml"
name = "pce-$revision"
design = "design.json"
related_clocks = [["core_clk", "axi_clk"]]

[vars]
revision = "base"

[files]
synth = "build/$revision/1_synth.v"
odb = "build/$revision/6_final.odb"
gds = "build/$revision/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in func mode: 40% of the core period outside, as for the defect stream
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

# Every port while shifting: at least the tightest functional budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
