Second full pass and sign-off of base (base-8)
==============================================

Run base-8 took the frozen RTL (commit 4839689) from synthesis to GDS with
``make signoff`` at eight threads, through the ECO stage, and ran the full
sign-off on the result. It carries the fixes that the first sign-off run of
base-7 called for.

Changes since base-7
--------------------

* The orderer registers the head group of the highest valid bucket beside the
  selection index. A first version took the group through the bucket
  multiplexer of the selected index and placed at -0.863 ns, since area mapping
  built the priority and the multiplexer as one deep chain. A tree of two-way
  choices in each bank, with the drain bank choosing between the two results,
  placed at +1.376 ns. The path into the group state SRAM address that failed
  base-7 by 0.388 ns is gone.
* The clock tree stage splits each leaf net that spans more than 200 um into
  clusters of at most 120 um behind a ``clkbuf_8`` (835 buffers on 266 nets).
  Leaf nets are routed on the signal layers down to met1, and base-7 had
  57,467 um of met1 on its 976 clock nets, 959 um of it on one leaf.
* The ECO stage no longer stops with DRT-1231 (its commit message gives the
  cause), buffers SRAM pins beside the pin, and runs before ``make signoff``.
* The testbench judges nothing before the starting reset has acted, and the
  configuration lists the constant response bits and the unread inputs under
  ``[[allow]]``.
* The final stage renames nets that share a name with an instance (below).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS ``core_clk`` (ns)
     - Worst of all groups (ns)
     - Hold WNS (ns)
     - Other figures
   * - ``5_place``
     - +1.376
     - +1.376
     - +0.088
     - 29,223 cells synthesized without buffers and ties
   * - ``6_cts``
     - +1.035
     - +0.252 (recovery)
     - +0.051
     - ``core_clk`` skew 0.934 ns at the slow corner
   * - ``7_grt``
     - +0.231
     - +0.121 (recovery)
     - +0.054
     - no overflow, 10 antenna nets
   * - ``9_final`` before the ECO
     - +0.035
     - +0.035
     - +0.015
     - 0 router violations, 15 antenna nets
   * - ``9_final`` after the ECO
     - +0.074
     - +0.074
     - +0.043
     - 0 router violations, 0 antenna nets

The detailed router went from 35,608 violations after its first pass to none in
14 passes. The three rounds of antenna repair after it left 130, then 30, 21
and 15 nets over the ratio. The ECO found the 15 antenna nets, one capacitance
and 75 slew failures (the flow holds SRAM address and mask pins to 0.5 ns):

.. code-block:: text

   eco: 0 setup, 0 hold, 75 slew, 1 capacitance and 15 antenna failures on the final layout
   eco: 19 SRAM inputs buffered
   eco: 76 cells added, resized or moved, 200 nets touched
   eco: 435 untouched nets end on a pin at a gcell edge
   eco: 635 nets routed again
   eco: 0 routing violations and 0 antenna nets after the ECO

The final database holds 36,480 cells without taps, filler and diodes, 6,945
diodes and the six SRAMs, at 43.54% utilization of the core less the keep-out
(``scripts/check_floorplan.py``). The recovery paths from the core reset's
last delay flop are the closest to the limit before routing. Placement
buffered that net as a chain of eight ``buf_4`` cells of about 1 ns each.

Stage times at eight threads: synthesis 61 s, floorplan 5 s, power grid 12 s,
global placement 330 s, placement 130 s, clock tree 292 s, global route 675 s,
detailed route 5,645 s (5.4 GB), ECO 1,870 s (6.5 GB), final 272 s.

Clock tree
----------

``make clock-report`` on the final database:

.. code-block:: text

   clock_report: core_clk slow: 6458 registers, insertion 3.259 to 4.413 ns, mean 3.644 ns, skew 1.155 ns, SRAM clock pins 3.185 to 3.881 ns
   clock_report: core_clk fast: 6458 registers, insertion 1.213 to 1.606 ns, mean 1.355 ns, skew 0.393 ns, SRAM clock pins 1.222 to 1.476 ns
   clock_report: axi_clk slow: 148 registers, insertion 3.520 to 3.554 ns, mean 3.535 ns, skew 0.034 ns
   clock_report: axi_clk fast: 148 registers, insertion 1.304 to 1.322 ns, mean 1.312 ns, skew 0.018 ns

The leaf split costs skew. The split leaves have one buffer more than the
others, and ``core_clk`` spread from 0.668 ns in base-7 to 1.155 ns at the slow
corner. A sign-off run on the database before the ECO passed the clock-pin
slew at the typical corner (base-7: 259 ps on 295 pins), but failed the port
skew of ``core_clk``:

.. code-block:: text

   fail port_skew/func/ss_100C_1v60/core_clk: 0.59564 ns (at most 0.5), defect_rdata[0]_reg/CLK at 4.233, mean 3.638; 3 of 111 port registers over

Names shared by nets and instances
----------------------------------

That run also failed ``parasitics`` at every corner, with 647 of 36,195 nets
without parasitics, most of them the split leaves. The stage had given each
buffer and its output net one name (``leaf_split_3``), and so had some buffers
that repair inserts. A Verilog module holds nets and instances in one name
space, so the sign-off tool's reader could not tell them apart. The final
stage now renames such nets (954 on this database); the clock tree stage still
creates them.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran the floorplan check, the scan shift
of all twelve chains (6,602 scan flops, every chain passed), the clock report
and the four-state check (6,278 checks passed) on the final database, then the
full sign-off run at eight jobs in 42 minutes, most of them in DRC:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1364 s
   PASS  drc          3 of 3 items passed, 2517 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pce-base (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, among them DRC (0 violations over 236 KLayout
rules), LVS, equivalence with the synthesized netlist, the RTL check, gate-level
simulation of all twelve runs on both netlists from three random starts and
all ones, antenna, slack at every corner in both modes, crossings, structure
and IR drop. ``signoff/pending`` lists the misses below. A later run of the
two failing checks alone (``--only clocks,electrical``) read both as open with
that list:

.. code-block:: text

   OPEN  electrical   15 of 19 items passed, 333 s
   OPEN  clocks       15 of 16 items passed, 508 s

.. list-table::
   :header-rows: 1

   * - Figure
     - base-7
     - base-8
   * - setup slack, slow corner (ns)
     - -0.389
     - +0.072
   * - hold slack, fast corner (ns)
     - +0.040
     - +0.043
   * - clock-pin slew at the typical corner (ps)
     - 259
     - 103
   * - ``core_clk`` skew, slow corner (ns)
     - 0.668
     - 1.159
   * - port skew of ``core_clk``, slow corner (ns)
     - 0.311
     - 0.602
   * - antenna nets
     - 9
     - 0
   * - IR drop
     - 0.04%
     - 0.042%
   * - power on the workload, typical corner (mW)
     - 69.8
     - 70.8

The SRAMs have only a typical timing view and no power model beyond their
Liberty files, so slack on paths through them, power and IR drop are
estimates, as the tool notes.

The misses, as the tool gives them:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 12 pins over; worst place8202/A 2.474 ns (at most 1.5), u_resolver.setup_stage3[21]_reg/D 2.472 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 2 pins over; worst wire9919/X 135.7 fF (at most 81.49), place7937/X 211.7 fF (at most 198.7)
   fail port_skew/func/ss_100C_1v60/core_clk: 0.60233 ns (at most 0.5), defect_rdata[0]_reg/CLK at 4.248, mean 3.646; 3 of 111 port registers over

The slew and capacitance pins are the same in shift mode. The ECO repairs on
the parasitics of the routed database, then routes 635 nets again and does not
time them afterwards. The final stage's own report shows the same 12 slew and
2 capacitance pins. As a trial, the ECO script was run once more on a copy of
the final database at four threads: it buffered one SRAM input, resized or
moved 9 cells and routed 439 nets again with 0 violations and 0 antenna nets.
The same final steps on that copy gave setup +0.247 ns and hold +0.050 ns, with
no slew or capacitance pin over in the flow's report. That trial was not signed
off. A second ECO round in the stage is the planned fix.

The three port registers behind split clock leaves are one buffer later than
the mean. Keeping port registers off split leaves, or delaying the unsplit
leaves to match, is the planned fix for the port skew.
