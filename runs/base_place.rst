Placement: port buffers, repair order and timing
================================================

Runs base-3 and base-4 placed the RTL with 6,600 flops (two units had changed since base-2).

Scan and test inputs
--------------------

In base-2 the scan enable reached all 6,596 scan flops unbuffered. Its case analysis makes it a constant,
so neither ``buffer_ports`` nor ``repair_design`` touched it, and ``scan_out[0]`` had no output buffer:

.. code-block:: text

   trg_data[0]_reg/SCE                     1.50  284.77 -283.27 (VIOLATED)
   scan_out[0] defect_read_port_data\[19\] 2 [('load_slew10069', 'clkbuf_1', 'A'), ...]

The flow now lifts the case analysis of ``scan_en`` and ``test_mode`` after reading ``func.sdc`` in the
placement stages, stitches the chains right after global placement and only then buffers the ports, so
every scan port gets its buffer like any other. The timing reports read ``func.sdc`` again, with both
inputs held at 0.

Repair after legalization
-------------------------

In base-3 one ``repair_design`` ran before detailed placement. Legalization and ``improve_placement``
then moved buffers away from the SRAM pins, whose Liberty allows only 27.6 fF on ``dout``, and left 571
slew and capacitance violators. A second ``repair_design`` on that database fixed all of them. The place
stage now runs detailed placement, ``improve_placement`` and mirroring first, then repairs again with a
20% slew and capacitance margin and legalizes the new buffers.

.. list-table::
   :header-rows: 1

   * - Place stage
     - Violators after placement
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - one repair before legalization (base-3)
     - 571
     - +0.496
     - +0.077
   * - second repair after legalization, then ``improve_placement``
     - 596
     - +0.590
     - +0.091
   * - ``improve_placement`` before the second repair
     - 22 (at 1.50 ns on 1.50 ns)
     - +0.461
     - +0.077
   * - with a 20% margin in both repairs (base-4)
     - 0
     - +0.532
     - +0.084

Timing of base-4
----------------

.. code-block:: text

   setup core_clk slow: worst slack 0.532 ns, tns 0.000 ns, 0 failing endpoints
   setup axi_clk slow: worst slack 5.713 ns, tns 0.000 ns, 0 failing endpoints
   hold fast: worst slack 0.084 ns

The placement target (at least -0.60 ns on ``core_clk``) is met with clocks still ideal. The worst
paths all start at ``u_orderer.active_bank_reg`` and end at port 0 of the group state SRAM
(``csb0``, ``addr0``, ``wmask0``), through 17 to 22 cells. The bank bit drives 22 loads directly and
22 more through two buffers, which costs 3.3 ns before the first gate of the port 0 arbitration. A copy
of that register for the group state port would take about 2 ns off these paths, which leaves room for
the clock tree. The next paths are ``trg_ready`` to the trigger output stage (+1.05 ns, 6 cells) and
``u_orderer.select_index[0]_reg`` to the group state SRAM (+1.07 ns, 22 cells). The worst ``axi_clk``
path is the handshake from ``axi_ack_reg`` (core) to ``axi_addr[3]_reg`` (AXI), +5.71 ns within the
11.95 ns window that the 0.51 ns inter-clock uncertainty leaves.

Scan chains
-----------

The chains are stitched by location after global placement, seven on ``core_clk`` and one on
``axi_clk``. The core domain has 6,450 scan flops, so each of its chains holds 922 flops, more than the
600 that the floorplan check allows:

.. code-block:: text

   [WARNING FLW-0001] scan: core_clk has 6450 flops, so its 7 chains exceed 600 flops
   check_floorplan: FAIL chain 0 has 922 flops, more than 600

This fails ``make ci-place`` until the chain count or the length limit changes. Eleven core chains
would be needed with eight scan ports. The two reset synchronizers are left without scan, so 6,596 of
the 6,600 flops are in chains.
