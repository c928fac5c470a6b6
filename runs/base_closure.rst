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
