# Flow settings

# Design
POINTS ?= 512

# Kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
KIT_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
LIB_SLOW := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_KIT_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
TIE_CELL := sky130_fd_sc_hd__conb_1

# Cells left out; enable flops are left out too, since their scan twins are the slow sedfxbp
DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* \
                  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*

# Slew that repair keeps at the SRAM address and mask pins, in the flow's copy of their Liberty files
SRAM_PIN_SLEW := 0.5

# Synthesis, drive and load that ABC maps against
ABC_DRIVER_CELL := sky130_fd_sc_hd__buf_1
ABC_LOAD_FF := 5

# Floorplan outline
DIE_WIDTH := 2800.0
DIE_HEIGHT_base := 1750.0
DIE_HEIGHT_short := 1697.5
CORE_MARGIN := 25.0
KEEPOUT_WIDTH := 560.0
KEEPOUT_HEIGHT := 350.0
UTILIZATION_base := 42.0
UTILIZATION_short := 48.0

# Where a revision's netlist starts: synthesis of the RTL, or the frozen netlist (the base revision's netlist
# after scan replacement and stitching, whose digest netlist/ holds), which is neither synthesized nor stitched again
NETLIST_START_base := synth
NETLIST_START_short := frozen

# Points that port, repair, clock tree and hold buffers may add to the base utilization
UTILIZATION_GROWTH := 3.0

# Macros: instance, orientation, row, gap to the core edge, packing side
MACROS := u_tree_map:R0:north:flush:west u_timers:MX:north:channel:west u_group_map_a:R0:north:flush:east \
          u_defect_state:R0:south:channel:west u_group_state:R0:south:channel:east u_group_map_b:MX:south:flush:east
MACRO_CHANNEL := 60.0
MACRO_HALO := 5.0
SRAM_TOP_PITCH := 6.9
SRAM_TOP_OFFSET := 0.8

# Pins
PIN_LAYER_VERTICAL := met2
PIN_LAYER_HORIZONTAL := met3
PIN_HEIGHT_LIMIT := 0.95
PIN_PITCH_SIDE := 6.8
PIN_PITCH_SOUTH := 3.22
NORTH_PIN_X := frame_strobe:0.58 tick:0.62 irq:0.66

# Taps
TAP_CELL := sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_DISTANCE := 14

# Asynchronous inputs, bounded by a maximum delay in place of an input delay
ASYNC_INPUTS := core_rst_n axi_rst_n

# Scan
SCAN_MAX_LENGTH := 600
SCAN_CHAINS_CORE := 11
SCAN_CHAINS_AXI := 1

# Placement
PLACE_DENSITY := 0.50
MIN_ROUTING_LAYER := met1
MAX_ROUTING_LAYER := met4
MIN_CLK_ROUTING_LAYER := met3

# Clock trees
CTS_ROOT_BUFFER := sky130_fd_sc_hd__clkbuf_16
CTS_BUFFERS := sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
CTS_DELAY_BUFFER := sky130_fd_sc_hd__clkbuf_8
CTS_GATE_DIAMETER := 150

# Every leaf net of the builder gets one more level: its register sinks in clusters of at most LEAF_CLUSTER_SPAN
# (half perimeter, um) and LEAF_CLUSTER_FANOUT sinks, each behind a LEAF_BUFFER
LEAF_CLUSTER_SPAN := 120
LEAF_CLUSTER_FANOUT := 24
LEAF_BUFFER := sky130_fd_sc_hd__clkbuf_8

# Leaf balance of core_clk: a cell of LEAF_DELAY_CELLS ahead of every leaf buffer, chosen so that the leaf's
# registers arrive within LEAF_TOLERANCE (ns) of LEAF_TARGET_PERCENTILE of the arrivals that the fastest cell
# would give, in at most LEAF_BALANCE_ROUNDS rounds
LEAF_TARGET_PERCENTILE := 99
LEAF_TOLERANCE := 0.03
LEAF_DELAY_CELLS := sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 \
                    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 \
                    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s15_1 \
                    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s18_1 \
                    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s25_1 \
                    sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s50_1 \
                    sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1 \
                    sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__dlymetal6s4s_1 sky130_fd_sc_hd__dlymetal6s6s_1
LEAF_BALANCE_ROUNDS := 8

# Timing repair margins, in ns, and the share of cells that hold repair may add, in percent
SETUP_MARGIN := 0.10
HOLD_MARGIN := 0.05
HOLD_BUFFER_PERCENT := 10

# Global route: layer adjustments, and antenna repair with a margin on the ratio, in percent
ROUTING_ADJUSTMENTS := met1 0.45 met2 0.35 met3 0.1 met4 0.1
DIODE_CELL := sky130_fd_sc_hd__diode_2
ANTENNA_RATIO_MARGIN := 30

# Detailed route: the router's last iteration
ROUTE_ITERATIONS := 64
FILL_CELLS := sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# Final outputs
PLATFORM := sky130hd
SRAM_GDS := $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT_DIR)/gds/$(macro).gds)
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
EXTRACTION_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
                    $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# ECO: the cell that holds a hold endpoint which repair_timing leaves, and the buffer beside an SRAM pin, for an
# input whose net breaks the antenna rules or its slew limit and an output near its capacitance limit
HOLD_DELAY_CELL := sky130_fd_sc_hd__dlygate4sd3_1
ANTENNA_BUFFER := sky130_fd_sc_hd__buf_2

# Reset tree: leaf clusters of at most RESET_LEAF_FANOUT reset pins within RESET_LEAF_SPAN (half perimeter, um),
# then at most RESET_FANOUT buffers a level; the root must reach RESET_MIN_LOADS reset pins
RESET_BUFFER := sky130_fd_sc_hd__buf_8
RESET_LEAF_FANOUT := 32
RESET_LEAF_SPAN := 150
RESET_FANOUT := 8
RESET_MIN_LOADS := 1000

# ECO: rounds of repair at most, each checked on its own extraction, and the buffers it leaves out, since the
# nets of the buffers it adds have no extracted parasitics until the next round; four, since short-9 still
# failed setup after three (runs, Release 1.1 runs)
ECO_ROUNDS := 4
# ECO: setup repairs again after a stop on RSZ-0074, each with the named net kept as it is
ECO_SETUP_RETRIES := 3
ECO_DONT_USE := sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1

# ECO: the buffer put beside a driver whose load pin repair left over its slew limit
ECO_SLEW_BUFFER := sky130_fd_sc_hd__buf_8
# ECO: the slew (ns) that clock pins stay under in the ECO's checks, below the cells' 1.5 ns, since sign-off's
# extraction read two clock buffer inputs of short-10 at 1.501 and 1.500 ns that the ECO's check passed; a
# round gives the driver of a clock pin over it the next larger size of its cell (runs, Release 1.1 runs)
ECO_CLOCK_SLEW := 1.40
# ECO: the distance (ns) from its clock's mean arrival that a port register's clock stays within in the ECO's
# checks, under sign-off's 0.5 ns; a round gives the leaf delay cell of a register over it another cell,
# aiming 50 ps inside it, since the split of a slow clock net in short-11 moved the mean and left two port
# registers 0.53 ns late at sign-off (runs, Release 1.1 runs)
ECO_PORT_SKEW := 0.45
