kind = "block"
kit = "sky130hd"
cells = 34000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.7
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.4

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.95
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 23.90
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "trg_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "frame_strobe"
modes = ["func"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = "tick"
modes = ["func"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 5.4]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[goal]]
figure = "bench_pass_cycles"
max = 1020

# The base outline: 2,800 x 1,750 um gives 42% utilization of the core less the keep-out
# for the frozen netlist; the short outline lies inside it
[[goal]]
figure = "die_area_um2"
max = 4900000
