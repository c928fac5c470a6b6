Detailed route and first final database (base-7)
================================================

Run base-7 routed its own global route (antennas repaired first, +0.174 ns of
setup) with the router on met1 to met4 and eight threads. The violation count fell from 33,791 after the first
iteration to none:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33791.
   [INFO DRT-0199]   Number of violations = 14975.
   [INFO DRT-0199]   Number of violations = 13618.
   [INFO DRT-0199]   Number of violations = 2819.
   [INFO DRT-0199]   Number of violations = 564.
   [INFO DRT-0199]   Number of violations = 201.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 0.

Three rounds of antenna repair, each followed by a detailed route, left nine
nets over the ratio (``ANT-0002 Found 9 net violations``). The stage first
stopped on them; it now writes the database with a warning and leaves those
nets to ``make eco``, which buffers the SRAM inputs among them.

The final stage extracted both corners with the kit's calibre-based rules and
timed both modes:

.. code-block:: text

   func setup core_clk slow: worst slack -0.388 ns, tns -0.388 ns, 1 failing endpoints
   func setup axi_clk slow: worst slack 5.252 ns, tns 0.000 ns, 0 failing endpoints
   func hold core_clk fast: worst slack 0.041 ns, tns 0.000 ns, 0 failing endpoints
   shift setup all groups slow: worst slack 11.338 ns, tns 0.000 ns, 0 failing endpoints
   shift hold all groups fast: worst slack 0.041 ns, tns 0.000 ns, 0 failing endpoints
   clock core_clk slow: 6450 registers, insertion 3.291 to 3.959 ns, mean 3.531 ns, skew 0.668 ns
   clock axi_clk slow: 148 registers, insertion 3.438 to 3.486 ns, mean 3.457 ns, skew 0.048 ns

The one failing path runs from ``u_orderer.select_index[1]_reg`` through the
bucket head selection of the drain to ``addr0[6]`` of the group state SRAM,
21 cells and 11.4 ns of data path. Its ``o21ai_0`` alone takes 1.22 ns at a
1.45 ns slew. The whole design had +0.174 ns at global route with estimated
parasitics. It is the first candidate for the ECO stage, and an RTL register
on the drain's read address would take it off the SRAM pin for good.

``scripts/check_floorplan.py`` first failed on every routed net of this
database: it took a point from the wire decoder's path opcodes, which carry
none. It now reads points only from point opcodes and passes, with the
keep-out free of wires and 43.20% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - base-7 global route
     - base-7 final
   * - setup WNS ``core_clk``, slow (ns)
     - +0.174
     - -0.388
   * - hold WNS, fast (ns)
     - +0.055
     - +0.041
   * - router violations
     - not routed
     - 0
   * - antenna nets
     - 8
     - 9

The full sign-off run on this database was started but had not finished when
this record was written.
