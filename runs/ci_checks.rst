Placement gate on bad inputs
============================

``make ci-place`` runs synthesis through global placement and then ``flow/ci_checks.tcl`` once for each
mode's constraints, followed by ``scripts/check_floorplan.py``. Each failure kind was provoked once on a
deliberately broken input, made outside the repository from the base-1 global placement. Every run
exited with status 1.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Lines printed
   * - ``func.sdc`` without the output delays of ``trg_valid`` and ``trg_data``
     - ``ci-checks: FAIL unconstrained: trg_data[0]`` and 32 more, then
       ``ci-checks: 33 failures (33 unconstrained)``
   * - ``func.sdc`` with ``get_ports trg_redy`` in place of ``trg_ready``
     - ``ci-checks: FAIL sdc: ...: [WARNING STA-0366] port 'trg_redy' not found.``
   * - ``u_group_state.u_sram`` moved to (100, 40) um
     - ``ci-checks: FAIL macro: u_group_state.u_sram overlaps keep-out``
   * - ``VPWR`` of ``core_reset_delay[0]_reg`` disconnected
     - ``ci-checks: FAIL supply: core_reset_delay\[0\]_reg/VPWR is not on a POWER net``
   * - ``u_timers.u_sram`` turned from MX to R0 (``tests/cases/turned_macro.py``)
     - ``check_floorplan: FAIL u_timers.u_sram is R0, the floorplan needs MX``

The first clean run on the real netlist failed on two endpoints:

.. code-block:: text

   ci-checks: FAIL unconstrained: u_axi_reset_sync.stage[0]_reg/D
   ci-checks: FAIL unconstrained: u_core_reset_sync.stage[0]_reg/D

The reset synchronizers sample the raw reset on their data input, which has no input delay, because
the constraints treat both resets as asynchronous with a maximum delay. OpenSTA times the path in the
``path delay`` group (11.33 ns of slack against the 11.95 ns bound) but still lists the endpoint in
``check_setup``. The gate now accepts an endpoint that ``check_setup`` lists only when a path from
``core_rst_n`` or ``axi_rst_n`` reaches it with a finite required time, and prints it:

.. code-block:: text

   ci-checks: u_core_reset_sync.stage[0]_reg/D is bounded by the maximum delay from core_rst_n

The gate also accepts the clock pins of the three SRAM ports that are tied low (``clk1`` of the tree map
and both group maps), which ``check_setup`` reports as unclocked. Whether sign-off's own reading of
``check_setup`` accepts these five items was not checked here.

``make check-floorplan-bad`` repeats the turned-macro case in every ``ci-place`` run.
