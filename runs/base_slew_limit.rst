Slew limit and placement run time
=================================

The SRAM Liberty files limit the address and mask pins to 0.04 ns, the end of their characterized
tables, which no cell can drive. Run base-1 replaced that limit with a design-wide
``set_max_transition 0.5`` in the constraints, so that one number bounded the SRAM pins. At the slow
corner many ordinary nets exceed 0.5 ns, and the repair inside timing-driven global placement then took
most of the stage:

.. code-block:: text

   [INFO RSZ-0034] Found 5943 slew violations.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 94820.977 um^2 (+20.85%)
   [INFO GPL-1013] Total timing-driven delta area: 106365.64 (+23.39%)
   stage gpl: 913.65 s elapsed, 818076 kB peak memory

The same ``repair_design`` on the base-1 placement, with its buffers removed, took 81 s with a 1.5 ns
limit. With 0.5 ns it had not finished after 8 minutes and was stopped.

The constraints now set 1.5 ns on the whole design, which is the cells' own Liberty limit and holds
the SRAM address and mask pins too. The flow's run-time copy of each SRAM Liberty file carries 0.5 ns
on those pins in place of 0.04 ns, so that repair still puts a strong driver next to each of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Slew limit
     - Slew violations found in placement
     - Area added by placement repair
     - ``gpl`` time
     - Setup WNS at placement
   * - base-1
     - 0.5 ns everywhere
     - 5,943
     - +23.4%
     - 914 s
     - +1.431 ns
   * - base-2
     - 1.5 ns, SRAM pins 0.5 ns
     - 794
     - +6.0%
     - 584 s
     - +1.242 ns

Two RTL files (the orderer and the status array) changed between the runs, so the slack figures are not
a pure comparison. The placed utilization fell from 44.53% to 42.47%. Sign-off judges the SRAM pins
against the constraints' 1.5 ns, which is why they must be listed as macro pins in the sign-off
configuration.
