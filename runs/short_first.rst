First run of the short revision (short-1)
=========================================

Run short-1 took the frozen netlist of base-9 into the short outline (2,800 x
1,697.5 um) with ``make signoff REVISION=short`` at six threads, on commit
45a2b13, beside base-9 on the same machine. It used the sign-off configuration
of the short revision as corrected in commit d3057e6, whose ``files.synth`` and
``[frozen]`` start are the netlist that the floorplan stage checked.

Floorplan and placement
-----------------------

.. code-block:: text

   floorplan: utilization 43.53% = (cells 417936 + taps 47591 + macros 1425753) / (core 4516967 - keep-out 172601) um2

The frozen netlist counts more cell area than the base floorplan (401,827 um2),
since it holds the cells that timing-driven global placement of the base
revision resized and buffered. Placement gave setup +0.884 ns and hold
+0.103 ns.

Clock tree
----------

The same clock tree stage as base-9 built the trees on the new placement.

.. code-block:: text

   cts: leaf balance round 5, target 4.402 ns, leaf means 4.233 to 4.566 ns, 818 of 1469 leaves outside 30 ps
   clock core_clk slow: 6458 registers, insertion 4.232 to 4.566 ns, mean 4.425 ns, skew 0.334 ns, SRAM clock pins 4.345 to 4.458 ns
   clock core_clk fast: 6458 registers, insertion 1.653 to 1.831 ns, mean 1.752 ns, skew 0.179 ns, SRAM clock pins 1.710 to 1.790 ns

The tree map SRAM's clock pin is fed from a leaf buffer's net 1,005 um away, as
in base-9 (1,021 um).

Global route
------------

No overflow on any layer, with usage of 24.9%, 25.9%, 25.0% and 16.8% on met1
to met4 (base-9: 22.3%, 24.0%, 22.9% and 15.0%), and 4,161,472 um of wire
against 3,980,575 um.

.. code-block:: text

   func setup core_clk slow: worst slack -2.394 ns, tns -4.700 ns, 2 failing endpoints
   clock core_clk slow: 6458 registers, insertion 4.195 to 5.281 ns, mean 4.611 ns, skew 1.087 ns, SRAM clock pins 4.456 to 4.766 ns

The two failing endpoints are data pins of the group state SRAM. Their path
passes a ``clkbuf_4`` that drives 0.593 pF at a slew of 2.699 ns. The stage's
last antenna repair puts diodes on nets after the slew repair, and 149 pins
were left over their slew limit (base-9: 1), up to 3.25 ns. Detailed routing
went ahead, since the ECO stage repairs slew and capacitance on the extracted
layout and then times the result. A repair after the stage's last antenna
repair would remove the cause.

Detailed route and the ECO
--------------------------

Detailed routing ended without violations after 6,756 s at six threads. The
extracted layout before the ECO failed setup by up to 3.253 ns on 17 endpoints,
with 254 pins over their slew limit and 13 over their capacitance limit, the
leftovers of the global route stage named above.

.. code-block:: text

   func setup all groups slow: worst slack -3.253 ns, tns -9.937 ns, 17 failing endpoints
   func hold all groups fast: worst slack 0.002 ns, tns 0.000 ns, 0 failing endpoints
   clock core_clk slow: 6458 registers, insertion 4.315 to 5.736 ns, mean 4.749 ns, skew 1.421 ns, SRAM clock pins 4.475 to 4.969 ns
   eco: 8_eco_1 func: 17 setup, 0 hold, 254 slew, 13 capacitance, 0 fanout failures on 9_final
   eco: 8_eco_1: 11 antenna nets on 9_final
   eco: 0 routing violations and 0 antenna nets after the ECO
   Error: eco.tcl, 304 invalid command name "_end_iter"

The first ECO round buffered 22 SRAM inputs, repaired and routed 722 nets again
without a violation, and then stopped on a broken line of its own script. The
ECO script had been changed in the run's checkout while the round was running
(the changes of commits f86a053 and 7bd6459), and OpenROAD reads its script as
it goes, so the rest of the file no longer lined up. The round's database was
not written. The run stopped there, so the short revision has no sign-off yet.
Its next run starts from the ECO stage of short-1's routed database, with the
ECO script of commit 7bd6459.
