Area mapping and twelve scan chains (base-5)
============================================

Run base-4 mapped logic with ABC's delay script and placed at +0.532 ns on
``core_clk``, but its netlist held 47,901 cells without buffers and ties, far
above the plan's 34,000 placed cells. Its logic was 41,234 cells for 190,593 um2.
A scratch run of the same RTL with Yosys's own ABC mapping for area gave 22,022
logic cells for 181,243 um2, so the count came from many small gates, not from
more logic. Placed in the same floorplan, that netlist reached +1.657 ns before
scan stitching, so the delay script bought nothing at this period.

The seven core chains of base-4 held 922 flops each against the limit of about
600 (``check_floorplan`` failed on it). Base-5 maps for area and stitches eleven
chains on ``core_clk`` and one on ``axi_clk``.

.. code-block:: text

   flop             6555     162692.3
   logic           21518     181230.1
   buffer           3056      11811.3
   without buffers and ties 28183 cells, 346255.8 um2
   floorplan: utilization 41.73% = (cells 399373 + taps 50081 + macros 1425753) / (core 4666536 - keep-out 172601) um2
   check_floorplan: 12 scan chains of 587, 587, 587, 587, 587, 587, 587, 587, 587, 587, 578, 146 flops
   setup core_clk slow: worst slack -0.005 ns, tns -0.005 ns, 1 failing endpoints
   setup axi_clk slow: worst slack -0.031 ns, tns -0.031 ns, 1 failing endpoints
   hold fast: worst slack 0.074 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - base-4
     - base-5
   * - cells without buffers and ties (synthesis)
     - 47,901
     - 28,183
   * - cells as placed, taps aside
     - 52,790
     - 32,767
   * - utilization placed
     - 42.47%
     - 42.41%
   * - setup WNS ``core_clk`` (ns)
     - +0.532
     - -0.005
   * - longest scan chain (flops)
     - 922
     - 587

The two failing endpoints of base-5 are not logic paths. The ``axi_clk`` one is
``scan_out[7]``, still timed against ``axi_clk`` by a constraint written for
eight chains, and the constraints now give chains 0 to 10 to ``core_clk``. The
``core_clk`` one misses by 5 ps before the clock tree and repair. The reset
fan-out is a chain of six ``buf_4`` stages after placement repair (9.7 ns of
recovery arrival, 1.95 ns of slack), which the clock tree stage should
rebuild. With ``POINTS`` at 512 the placed count is 32,767 cells, the nearest the
accepted range of 320 to 512 comes to 34,000, so ``POINTS`` stays at 512.
