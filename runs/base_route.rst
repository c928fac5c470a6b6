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

Each round of antenna repair after routing starts the router over from its
first pass, at 10 to 15 minutes a round. Three rounds left nine nets over the
ratio (``ANT-0002 Found 9 net violations``), eight of them into SRAM inputs:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets over the ratio
     - Diodes added
   * - 1
     - 123
     - 748
   * - 2
     - 34
     - 319
   * - 3
     - 19
     - 135
   * - left
     - 9
     -

The stage first stopped on them; it now writes the database with a warning and
leaves those nets to ``make eco``, which buffers the SRAM inputs among them.
For base-7 the stage's last steps (filler cells, database and DEF) were run by
hand on its saved database, and ``make -o route final`` built the final outputs
from that, in place of routing again for 85 minutes. The route stage therefore
has no input hash in ``build/base``, and the next ``make final`` routes again.
The final database holds 40,577 cells without taps and filler cells, 6,104 of
them diodes on 970 nets.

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

Sign-off of base-7
------------------

The full sign-off run (``signoff run signoff/pce.toml -j 8``) took about 47
minutes, nearly all of them in DRC. Its slack agreed with the flow's own
figures within 2 ps:

.. code-block:: text

   SIGNOFF FAIL pce-base (not signed off): 23 passed; failed: gatesim, structure, antenna, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

DRC, LVS, routing, placement, grid, crossings, equivalence and IR drop passed.
The failures:

.. list-table::
   :header-rows: 1

   * - Check
     - Item, as the tool gives it
   * - ``slack``
     - setup/func/ss_100C_1v60: -0.38863 ns, ``u_orderer.select_index[1]_reg/Q``
       to ``u_group_state.u_sram/addr0[6]``
   * - ``clocks``
     - slew/func/tt_025C_1v80 and slew/shift/tt_025C_1v80: 258.78 ps (at most
       150), ``tree_rdata[4]_reg/CLK``; 295 of 6598 pins over
   * - ``electrical``
     - slew at the slow corner, 1.544 ns at ``_32728_/Y`` (at most 1.5), and
       capacitance, 28.14 fF at ``u_defect_state.u_sram/dout1[27]`` (at most
       27.56), in both modes
   * - ``antenna``
     - the nine nets above, such as ``net6323`` on met4 at
       ``u_defect_state.u_sram/addr1[7]`` (ratio 11416.67, at most 9407.24)
   * - ``gatesim``
     - every test on both netlists, from cycle 1 or 2 after a random or
       all-ones start (``trigger 0 is 1e21eaf7`` on the synthesized netlist,
       ``write response 10 without an open write`` on the final one)
   * - ``structure``
     - 2 constant outputs (``s_axi_bresp[0]``, ``s_axi_rresp[0]``) and 22
       unread inputs (``rpt_data[10]`` and more) not listed under ``[[allow]]``
   * - ``record``
     - ``runs/signoff.csv`` has no row for ``pce-base``

Hold was +0.040 ns at the fast corner, the mean clock arrival 3.53 ns at the
slow corner, port skew 0.31 ns, power 69.8 mW and the IR drop 0.04%.

The clock pins over 150 ps hang on leaf nets that span the scattered flops of
the status groups behind their clock gates, and on the leaf that also drives
the tree map's clock pin 1,036 um away. A trial on base-6's placement that
buffered every clock wire over 200 um (``repair_clock_nets -max_wire_length
200``) put 571 buffers in 310 nets and spread ``core_clk`` over 2.9 ns at the
slow corner, so it was dropped.

First ECO
---------

On the final parasitics the ECO found one setup endpoint, six slew and one
capacitance violations and the nine antenna nets. It buffered the nine SRAM
inputs, added four hold buffers and two repair buffers, and routed 38 nets
again. The router then stopped on two pins that it could no longer reach,
both on reset nets that a ``buf_4`` drives to 34 and 39 flops:

.. code-block:: text

   [ERROR DRT-1231] Pin s_axi_rdata\[14\]_reg/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_orderer.g_bank\[0\].group\[129\]_reg/RESET_B does not have access point

Routing the nets of every cell within 2 um of a changed cell again (82 nets),
and keeping a free site beside each new cell, each stopped on the same two
pins, so neither was kept. The ECO ran on a copy of the final database, so
``build/base`` holds no ECO, and the sign-off figures above are those of the
routed database without one.

Views
-----

``make -o route views`` wrote the abstract, the netlist, both SPEF files, the
constraints and a timing model for each corner in 166 s. Written one corner at
a time, the models give ``trg_valid`` a clock-to-output of 4.39 ns at the slow
corner and 1.58 ns at the fast one.
