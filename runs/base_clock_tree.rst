Clock trees and their balance
=============================

``flow/cts.tcl`` builds the ``core_clk`` and ``axi_clk`` trees with ``clock_tree_synthesis`` from
``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``. The SRAM clock pins are taken off their clock nets
before the tree is built and hung on the nearest ungated leaf net afterwards, since the tree builder
otherwise gives macros a tree of their own. Each clock pin then gets a ``clkbuf_16``, and ``axi_clk``
is delayed by a chain of ``clkbuf_8`` cells at its root until its mean arrival reaches that of
``core_clk`` at the slow corner.

Trials on an earlier netlist
----------------------------

The first trials ran on an earlier placement of the area-mapped netlist with eight scan chains. With
the stock call, the ``buf_2`` that the constraints put in front of every input drove both tree roots
from the pin, 0.27 pF in all:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        2    0.266    1.997    1.490    1.490 ^ core_clk (in)
        1    0.124    0.236    0.974    2.464 ^ delaybuf_14_core_clk/X (sky130_fd_sc_hd__clkbuf_16)

The tree builder takes the 67 clock gates as macro sinks, in clusters up to 1,366 um across, and
balanced them against the register tree with 15 delay buffers (11 in base-6). A ``clkbuf_16`` beside
each pin and a cluster diameter of 150 um for the gates took the mean arrival from 5.11 to 3.68 ns.

.. list-table::
   :header-rows: 1

   * - Tree, slow corner
     - ``core_clk`` registers (ns)
     - Mean (ns)
     - SRAM clock pins (ns)
     - ``axi_clk`` mean (ns)
   * - stock call
     - 4.64 to 5.45
     - 5.11
     - 4.22 to 4.50
     - 1.14
   * - pin buffers, gate clusters of 150 um
     - 3.07 to 4.11
     - 3.68
     - 3.24 to 3.52
     - 1.23

Balance between the clocks
--------------------------

In base-6 the chain took 11 ``clkbuf_8`` cells. The same chain matches the two clocks
within 60 ps at the fast corner, because both trees are built from the same buffers.

.. code-block:: text

   cts: 11 delay buffers on axi_clk, mean arrival 3.577 ns against 3.523 ns on core_clk at the slow corner
   clock core_clk slow: 6450 registers, insertion 3.361 to 3.859 ns, mean 3.540 ns, skew 0.499 ns, SRAM clock pins 3.184 to 3.529 ns
   clock core_clk fast: 6450 registers, insertion 1.325 to 1.568 ns, mean 1.418 ns, skew 0.242 ns, SRAM clock pins 1.288 to 1.451 ns
   clock axi_clk slow: 148 registers, insertion 3.565 to 3.617 ns, mean 3.583 ns, skew 0.051 ns
   clock axi_clk fast: 148 registers, insertion 1.348 to 1.376 ns, mean 1.358 ns, skew 0.028 ns

Setup and hold repair after the tree then needed 9 hold buffers and no setup repair. The worst hold
endpoint before repair was ``axi_ack_reg/D`` at -0.123 ns, on the handshake between the two clocks.

The spread of ``core_clk`` comes from the gated branches, which arrive about 0.2 ns after the ungated
registers. The SRAM clock pins arrive up to 0.35 ns before the mean, because the tree map and the
timers have no ungated register nearby (the tree map's pin hangs on a leaf 1,036 um away). The flow
does not check how far the port registers lie from the mean, which sign-off judges.
