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
