Closure of the base revision (base-9)
=====================================

Run base-9 took the frozen RTL from an empty build folder through every stage
with ``make signoff`` at eight threads, on commit 493d35c. It carries a rebuilt
clock tree stage, a planned reset tree and an ECO stage that checks its own
result, the answers to the misses of base-8.

Clock tree
----------

In base-8 the clock tree stage split only the leaf nets longer than 200 um,
after the tree builder had balanced the tree, so some registers sat one
``clkbuf_8`` later than the rest. The SRAM clock pins hung on the nearest
register leaf. ``core_clk`` skew was 0.934 ns at the clock tree stage and
1.159 ns on the extracted layout at the slow corner, and three port registers
were 0.602 ns from the mean.

The long leaves come from the gated subtrees. The 32 registers of a status
group hang on one clock gate but spread over up to 957 um, so their subtree
leaves spanned up to 600 um. Three attempts were made at the clock tree stage,
each on the same placement (placement estimates of the wires, slow corner).

.. list-table::
   :header-rows: 1

   * - Attempt
     - ``core_clk`` registers (ns)
     - Skew (ns)
     - Setup WNS (ns)
     - What limited it
   * - base-8
     - 3.256 to 4.190
     - 0.934
     - +0.252
     - split leaves only where long
   * - one leaf level for every register
     - 3.554 to 4.275
     - 0.721
     - +0.925
     - leaf means spread from 3.55 (orderer banks) to 4.28 ns (status groups)
   * - leaf balance, measured before legalization
     - 4.243 to 4.993
     - 0.750
     - +0.187
     - the balance measured delay cells stacked on their leaf buffers, and
       legalization moved them
   * - leaf balance, measured after legalization (base-9)
     - 4.257 to 4.593
     - 0.336
     - +0.187
     - 616 of 1,422 leaves stay more than 30 ps from the target, since the
       chooser's estimates of the other cells do not match their delays

With a leaf level for every register, the registers of one leaf arrived within
a few picoseconds of each other, while the leaf means spread by 0.72 ns. The
base-9 stage therefore puts a cell from a ladder of 19 clock buffers and delay
cells ahead of every leaf buffer of ``core_clk`` and chooses it per leaf
(specification, section Clock and reset distribution).

.. code-block:: text

   cts: leaf balance round 0, target 4.427 ns, leaf means 3.667 to 5.265 ns, 1311 of 1422 leaves outside 30 ps
   cts: leaf balance round 8, target 4.427 ns, leaf means 4.258 to 4.593 ns, 616 of 1422 leaves outside 30 ps
   clock core_clk slow: 6458 registers, insertion 4.257 to 4.593 ns, mean 4.446 ns, skew 0.336 ns, SRAM clock pins 4.334 to 4.503 ns
   clock core_clk fast: 6458 registers, insertion 1.661 to 1.845 ns, mean 1.759 ns, skew 0.184 ns, SRAM clock pins 1.705 to 1.819 ns

The balance rests on the placement estimates. On the global route's parasitics
the same tree reads 0.731 ns at the slow corner (4.124 to 4.855 ns), with the
latest leaves behind the status group subtrees, whose long nets the router
puts on other layers and lengths than the estimate assumes. Balancing again on
the global route's parasitics is the next step and was not run.

The worst setup path at the clock tree stage is the enable of a clock gate
(``u_orderer.g_bank[1].u_head_gate``) at +0.187 ns. The gate's clock pin takes
the clock ahead of the leaf level and its delay cell, so its enable path gives
up about 1 ns that a register path keeps, as the second review's finding T8
expected.

Reset tree
----------

The placement stage replaces the 205 buffers that global placement had hung on
the synchronized core reset by a four-level ``buf_8`` tree (301, 64, 8 and 1
buffers) to 6,203 loads, 6,146 of them register reset pins.

.. code-block:: text

   reset tree slow: 6146 reset pins, arrival 8.382 to 8.852 ns, spread 0.470 ns, worst recovery slack 7.153 ns
   reset tree fast: 6146 reset pins, arrival 2.861 to 3.081 ns, spread 0.220 ns, worst removal slack 0.753 ns

These are the figures at global route. In base-8 the reset arrived through a
chain of eight ``buf_4`` and recovery was the worst path group at +0.121 ns.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - ``core_clk`` skew, slow (ns)
     - Other figures
   * - ``5_place``
     - +0.988
     - +0.088
     - ideal
     - 33,802 cells without taps
   * - ``6_cts``
     - +0.187
     - +0.051
     - 0.336
     - 38,230 cells without taps, 4,425 of them in the clock tree
   * - ``7_grt``
     - +0.218
     - +0.051
     - 0.731
     - no overflow, 3,980,575 um of wire, 19 antenna violations before repair
   * - ``9_final`` before the ECO
     - -0.892 (6 endpoints)
     - -0.019 (1 endpoint)
     - 1.027
     - 0 router violations, 13 antenna nets, 29 slew and 3 capacitance pins
   * - ``eco_2`` (after two ECO rounds)
     - +0.157
     - +0.054
     - see below
     - 1 slew pin (1.516 ns against 1.5)

Clock skew on the extracted layout
----------------------------------

The leaf balance held on the placement estimates only. On the extracted layout
before the ECO, the leaf means spread from 4.111 to 5.138 ns (1st to 99th
percentile 4.219 to 4.839 ns), while the registers of any one leaf still
arrived within 4 ps of each other. The latest leaves are those of the status
group subtrees (groups 54 to 62, up to 4.989 ns), whose long nets the router
lays out differently from the estimate. The port registers stay within 0.307 ns
of the mean at the slow corner (0.107 ns at the fast one), against the
sign-off limit of 0.5 ns. Balancing the leaves again on the extracted
parasitics, by the same swap of the delay cell in an ECO round, is the next
step and was not run.

ECO
---

.. code-block:: text

   eco: 8_eco_1 func: 6 setup, 1 hold, 29 slew, 3 capacitance, 0 fanout failures on 9_final
   eco: 8_eco_1: 13 antenna nets on 9_final
   eco: 0 routing violations and 1 antenna nets after the ECO
   eco: 8_eco_2 func: 0 setup, 0 hold, 4 slew, 0 capacitance, 0 fanout failures on eco_1
   eco: 8_eco_2: 1 antenna nets on eco_1
   eco: 0 routing violations and 0 antenna nets after the ECO
   eco: 8_eco_3 func: 0 setup, 0 hold, 1 slew, 0 capacitance, 0 fanout failures on eco_2
   eco: wire9314/A buffered beside its driver for slew

Round 1 buffered 17 SRAM inputs (13 for antennas, 4 for slew), repaired the
rest and routed 662 nets again without a violation, but left one antenna net
at an SRAM data input (``u_group_map_a.u_sram/din0[4]``, side area ratio 10,877
against 9,216 on met4). The stage then stopped, as it did on any antenna net.
An antenna net now goes to the next round (commit f86a053), and the stage was
continued from round 1's database by the same rounds: round 2 buffered that
input and four SRAM address inputs just over 0.5 ns.

Round 3 found one pin over its slew limit, the far end of a 1,394 um net from
``state_read_addr[1]_reg``, an ``sdfstp_4`` with no larger size, at 1.516 ns.
``repair_design`` left it, and the round routed 435 nets again for nothing. The
stage now puts a ``buf_8`` beside the driver of such a pin, and round 3 was run
again with that step.

Final database
--------------

.. code-block:: text

   clock core_clk slow: 6458 registers, insertion 4.111 to 5.132 ns, mean 4.521 ns, skew 1.022 ns, SRAM clock pins 4.231 to 4.494 ns
   clock core_clk fast: 6458 registers, insertion 1.529 to 1.867 ns, mean 1.684 ns, skew 0.337 ns, SRAM clock pins 1.616 to 1.702 ns
   reset tree slow: 6146 reset pins, arrival 8.574 to 9.209 ns, spread 0.635 ns, worst recovery slack 6.977 ns
   reset tree fast: 6146 reset pins, arrival 2.721 to 2.927 ns, spread 0.206 ns, worst removal slack 0.668 ns
   check_floorplan: utilization 44.08% (cells and taps 555233 um2, macros 1425753 um2), limit 45.0%

The flow's report after the ECO gives setup +0.157 ns and hold +0.054 ns.
Utilization counts cells, taps and macros over the core less the keep-out,
without filler, decap and antenna diodes: 41.78% at the floorplan (synthesized
cells after scan replacement) and 44.08% in the final database.

Cells by role (``scripts/cell_roles.py``), against the final database of
base-8:

.. list-table::
   :header-rows: 1

   * - Role
     - base-8 ``5_place``
     - base-8 ``9_final``
     - base-9 ``5_place``
     - base-9 ``6_cts``
     - base-9 ``9_final``
   * - logic
     - 22,152
     - 22,153
     - 22,152
     - 22,152
     - 22,152
   * - flops
     - 6,606
     - 6,606
     - 6,606
     - 6,606
     - 6,606
   * - clock tree
     - 67
     - 2,526
     - 67
     - 4,425
     - 4,425
   * - reset tree
     - 0
     - 0
     - 374
     - 374
     - 374
   * - hold buffers
     - 0
     - 147
     - 0
     - 70
     - 97
   * - repair and port buffers
     - 4,815
     - 5,048
     - 4,603
     - 4,603
     - 4,838
   * - total without taps and diodes
     - 33,640
     - 36,480
     - 33,802
     - 38,230
     - 38,492
   * - antenna diodes
     - 0
     - 6,945
     - 0
     - 0
     - 6,840
   * - taps
     - 40,026
     - 40,026
     - 40,026
     - 40,026
     - 40,026

The growth from placement to the final database is the clock tree (1,422 leaf
delay cells, 1,429 leaf buffers on 722 builder leaves and 9 SRAM leaf buffers in
base-9, against 954 split buffers in base-8), hold buffers and repair buffers. The reset tree replaces 205 buffers
of the base-8 chains with 374 ``buf_8``.

The clock network has 3,828 nets and 3,826 driving cells, with 319,950 um of
routed wire: 79,972 um on met1, 64,084 on met2, 122,743 on met3 and 53,151 on
met4 (``scripts/clock_wires.py``). Leaf nets reach their clock pins on met1 and
met2.

Worst paths at sign-off
-----------------------

The three worst setup and hold paths of every mode at the slow and the fast
corner, from the sign-off's timing reports (``python3 scripts/signoff_paths.py
build/signoff/pce-base``), each with the clock arrival at its start point, the
data path delay and its three largest stages. Setup at the fast corner and hold
at the slow one are listed too, as sign-off reports them.

.. code-block:: text

   func ss_100C_1v60 setup:
     slack 0.155 ns, u_orderer.g_bank[1].valid[46]_reg to axi_rdata[5]_reg (setup check); clock at the start point 4.755 ns, data path 10.364 ns
         largest stages: _41278_/X (or4_1) 1.670, u_orderer.g_bank[1].valid[46]_reg/Q (sdfrtp_1) 1.022, _34989_/Y (nor2_1) 0.842
     slack 0.180 ns, u_orderer.g_bank[1].valid[46]_reg to overrun_reg (setup check); clock at the start point 4.755 ns, data path 10.331 ns
         largest stages: _41278_/X (or4_1) 1.670, u_orderer.g_bank[1].valid[46]_reg/Q (sdfrtp_1) 1.022, _34989_/Y (nor2_1) 0.842
     slack 0.210 ns, u_orderer.write_bucket[1]_reg to u_group_state.u_sram (setup check); clock at the start point 4.758 ns, data path 11.373 ns
         largest stages: place7467/X (buf_2) 1.074, place7468/X (buf_4) 1.054, _26562_/Y (a31oi_1) 0.883
   func ss_100C_1v60 hold:
     slack 0.352 ns, frame_strobe to u_regs.strobe_sample_reg (hold check); clock at the start point 4.403 ns, data path 0.447 ns
         largest stages: wire1953/X (buf_12) 0.279, u_regs.strobe_sample_reg/D (sdfstp_1) 0.169, frame_strobe (in) 0.106
     slack 0.353 ns, s_axi_wdata[8] to axi_wdata[8]_reg (hold check); clock at the start point 4.322 ns, data path 0.479 ns
         largest stages: input8510/X (buf_4) 0.263, _50297_/X (mux2_1) 0.215, s_axi_wdata[8] (in) 0.189
     slack 0.354 ns, scan_in[5] to ind_state_rdata[29]_reg (hold check); clock at the start point 4.376 ns, data path 0.436 ns
         largest stages: input8525/X (buf_4) 0.371, scan_in[5] (in) 0.079, ind_state_rdata[29]_reg/SCD (sdfxtp_2) 0.065
   func ff_n40C_1v95 setup:
     slack 3.828 ns, trg_ready to trg_data[3]_reg (setup check); clock at the start point 8.313 ns, data path 0.772 ns
         largest stages: place7149/X (buf_2) 0.298, _44945_/Y (nor2b_4) 0.270, input8531/X (buf_4) 0.123
     slack 3.832 ns, trg_ready to trg_data[2]_reg (setup check); clock at the start point 8.313 ns, data path 0.769 ns
         largest stages: place7149/X (buf_2) 0.298, _44945_/Y (nor2b_4) 0.270, input8531/X (buf_4) 0.123
     slack 3.910 ns, u_tree_map.u_sram to tree_rdata[4]_reg (setup check); clock at the start point 7.749 ns, data path 1.471 ns
         largest stages: u_tree_map.u_sram/dout0[4] (sky130_sram_2kbyte_1rw1r_32x512_8) 0.435, _45534_/X (mux2_1) 0.157, wire9442/X (clkbuf_2) 0.106
   func ff_n40C_1v95 hold:
     slack 0.054 ns, u_status.g_member[1].member_row[13]_reg to u_status.g_group[15].g_used.g_point[7].g_flops.value[1]_reg (hold check); clock at the start point 1.531 ns, data path 0.214 ns
         largest stages: u_status.g_member[1].member_row[13]_reg/Q (sdfrtp_1) 0.213, u_status.g_member[1].member_row[13]_reg/CLK (sdfrtp_1) 0.001, u_status.g_group[15].g_used.g_point[7].g_flops.value[1]_reg/SCD (sdfrtp_1) 0.000
     slack 0.055 ns, s_axi_wdata[8] to axi_wdata[8]_reg (hold check); clock at the start point 1.605 ns, data path 0.147 ns
         largest stages: input8510/X (buf_4) 0.079, s_axi_wdata[8] (in) 0.076, _50297_/X (mux2_1) 0.068
     slack 0.056 ns, u_status.g_member[3].member_row[16]_reg to u_status.g_group[52].g_used.g_point[5].g_flops.value[2]_reg (hold check); clock at the start point 1.551 ns, data path 0.217 ns
         largest stages: u_status.g_member[3].member_row[16]_reg/Q (sdfrtp_1) 0.217, u_status.g_member[3].member_row[16]_reg/CLK (sdfrtp_1) 0.001, u_status.g_group[52].g_used.g_point[5].g_flops.value[2]_reg/SCD (sdfrtp_1) 0.000
   shift ss_100C_1v60 setup:
     slack 11.363 ns, core_rst_n to u_core_reset_sync.stage[0]_reg (setup check); clock at the start point 0.000 ns, data path 0.339 ns
         largest stages: input8438/X (buf_4) 0.255, core_rst_n (in) 0.084, u_core_reset_sync.stage[0]_reg/D (dfxtp_1) 0.000
     slack 15.346 ns, u_tree_map.u_sram to tree_rdata[4]_reg (setup check); clock at the start point 24.646 ns, data path 3.635 ns
         largest stages: _45534_/X (mux2_1) 0.699, u_tree_map.u_sram/dout0[4] (sky130_sram_2kbyte_1rw1r_32x512_8) 0.437, wire9442/X (clkbuf_2) 0.309
     slack 15.440 ns, u_tree_map.u_sram to tree_rdata[1]_reg (setup check); clock at the start point 24.646 ns, data path 3.546 ns
         largest stages: _45537_/X (mux2_1) 0.676, u_tree_map.u_sram/dout0[1] (sky130_sram_2kbyte_1rw1r_32x512_8) 0.443, wire9459/X (clkbuf_2) 0.305
   shift ss_100C_1v60 hold:
     slack 0.352 ns, frame_strobe to u_regs.strobe_sample_reg (hold check); clock at the start point 4.403 ns, data path 0.447 ns
         largest stages: wire1953/X (buf_12) 0.279, u_regs.strobe_sample_reg/D (sdfstp_1) 0.169, frame_strobe (in) 0.106
     slack 0.353 ns, s_axi_wdata[8] to axi_wdata[8]_reg (hold check); clock at the start point 4.322 ns, data path 0.479 ns
         largest stages: input8510/X (buf_4) 0.263, _50297_/X (mux2_1) 0.215, s_axi_wdata[8] (in) 0.189
     slack 0.354 ns, scan_in[5] to ind_state_rdata[29]_reg (hold check); clock at the start point 4.376 ns, data path 0.436 ns
         largest stages: input8525/X (buf_4) 0.371, scan_in[5] (in) 0.079, ind_state_rdata[29]_reg/SCD (sdfxtp_2) 0.065
   shift ff_n40C_1v95 setup:
     slack 11.768 ns, core_rst_n to u_core_reset_sync.stage[0]_reg (setup check); clock at the start point 0.000 ns, data path 0.119 ns
         largest stages: input8438/X (buf_4) 0.086, core_rst_n (in) 0.032, u_core_reset_sync.stage[0]_reg/D (dfxtp_1) 0.000
     slack 17.935 ns, u_tree_map.u_sram to tree_rdata[4]_reg (setup check); clock at the start point 21.774 ns, data path 1.471 ns
         largest stages: u_tree_map.u_sram/dout0[4] (sky130_sram_2kbyte_1rw1r_32x512_8) 0.435, _45534_/X (mux2_1) 0.157, wire9442/X (clkbuf_2) 0.106
     slack 17.956 ns, u_tree_map.u_sram to parent_point[0]_reg (setup check); clock at the start point 21.774 ns, data path 1.464 ns
         largest stages: u_tree_map.u_sram/dout0[13] (sky130_sram_2kbyte_1rw1r_32x512_8) 0.434, wire9471/X (clkbuf_2) 0.108, wire8868/X (buf_4) 0.100
   shift ff_n40C_1v95 hold:
     slack 0.054 ns, u_status.g_member[1].member_row[13]_reg to u_status.g_group[15].g_used.g_point[7].g_flops.value[1]_reg (hold check); clock at the start point 1.531 ns, data path 0.214 ns
         largest stages: u_status.g_member[1].member_row[13]_reg/Q (sdfrtp_1) 0.213, u_status.g_member[1].member_row[13]_reg/CLK (sdfrtp_1) 0.001, u_status.g_group[15].g_used.g_point[7].g_flops.value[1]_reg/SCD (sdfrtp_1) 0.000
     slack 0.055 ns, s_axi_wdata[8] to axi_wdata[8]_reg (hold check); clock at the start point 1.605 ns, data path 0.147 ns
         largest stages: input8510/X (buf_4) 0.079, s_axi_wdata[8] (in) 0.076, _50297_/X (mux2_1) 0.068
     slack 0.056 ns, u_status.g_member[3].member_row[16]_reg to u_status.g_group[52].g_used.g_point[5].g_flops.value[2]_reg (hold check); clock at the start point 1.551 ns, data path 0.217 ns
         largest stages: u_status.g_member[3].member_row[16]_reg/Q (sdfrtp_1) 0.217, u_status.g_member[3].member_row[16]_reg/CLK (sdfrtp_1) 0.001, u_status.g_group[52].g_used.g_point[5].g_flops.value[2]_reg/SCD (sdfrtp_1) 0.000

Sign-off
--------

The first sign-off run of base-9, started by ``make signoff`` after the ECO,
failed only on the rows that ``signoff/pending`` still held for base-8 (nothing
failed under them, so each had to be removed), and was stopped. The rows were
removed and the sign-off command of ``make signoff`` was run again on the same
database, with ``--record``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 292 s
   PASS  slack        42 of 42 items passed, 300 s
   PASS  clocks       16 of 16 items passed, 488 s
   PASS  ir           2 of 2 items passed, 809 s
   PASS  lvs          11 of 11 items passed, 1239 s
   PASS  drc          3 of 3 items passed, 2088 s
   SIGNOFF PASS pce-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack +0.155 ns and hold slack +0.054 ns, power 75.6 mW on the workload
at the typical corner (20.2 mW in the clock network, 70.8 mW in base-8), IR drop
0.042% (0.75 mV) on VDD and 0.041% on VSS, 0 DRC violations over 236 rules,
LVS clean. ``make signoff`` ran the floorplan check, the scan shift through
all twelve chains, the clock report and the four-state check on the same
database before it, and each passed.

What was not run: one uninterrupted ``make signoff`` from an empty build folder
with the final scripts (base-9 ran from an empty folder, but its ECO stage was
continued by hand as described above), and the hand-off views of base-9.
