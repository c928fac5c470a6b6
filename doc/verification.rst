Verification
============

The block is verified by one self-checking top-level testbench, ``tb/pce_tb.sv``,
against a frame-level reference model, ``model/pce_model.py``. Both were written
from the specification and the interface description, not from the RTL. The
testbench is an interpreter of event streams. Each run reads
``tests/cases/NAME.stim`` (AXI accesses, reports, strobes, ticks, resets, ready
patterns) and checks the trigger stream against ``NAME.trig`` in order, or
against the per-pass request table ``NAME.req`` where an overrun makes the exact
stream depend on timing. ``model/gen_cases.py`` writes these files with fixed
seeds, so you can regenerate them with ``python3 model/gen_cases.py`` and get the
same bytes.

Every run also checks the valid/ready and AXI4-Lite protocol (a valid beat holds
until it is taken), the reset windows of the interface description, that no
port takes a transfer while the logic behind it is in reset, and the report
throughput of each frame. A watchdog ends a run that stops making progress.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - What it drives and checks
     - Review finding
   * - ``workload``
     - 512 reports a frame at the 1,020-cycle frame period, a three-level tree,
       1+1 and 1:N groups, faults and clears at every level, a tick every frame,
       bad seconds on every point with read-back of all 512 defect words. Prints
       ``FIGURE pass_cycles``.
     -
   * - ``ready_random``
     - random ``trg_ready``, ``s_axi_bready`` and ``s_axi_rready``, random AXI
       valid timing, queued AXI transfers that fill both output stages
     - R9
   * - ``core_reset``
     - a core reset during a pass while triggers drain, accesses on every port in
       the first cycle after it, a strobe in the middle of the sweep, a revertive
       group in WTR at the reset
     - R3, R4, R8
   * - ``axi_reset``
     - an AXI reset with a transfer in flight and while triggers drain
     - R8
   * - ``short_reset``
     - a one-cycle core reset at 14 offsets around AXI transfers, long resets
       that start in either phase of ``axi_clk``
     - S4, R8
   * - ``overrun``
     - ``trg_ready`` held low past the strobe that reuses a bank, then a sink that
       takes one trigger in six cycles after a change in all 256 groups
     - R2, S3
   * - ``bank_reuse``
     - a slow sink and a group that changes in two consecutive frames
     - R5
   * - ``walker_bypass``
     - a channelized root at each walk position 0 to 7, so parent distances 1 to
       8 all occur
     - R1
   * - ``config_races``
     - ``enable`` cleared during a pass, both maps written while a pass runs, a
       group re-homed by one command, EXER on 1+1 and 1:N groups, strobes one to
       three cycles after the end of a pass with a tree write waiting
     - R6, R7
   * - ``timers``
     - hold-off of 1, 2 and 3 ticks with a tick right after the starting strobe,
       WTR expiry, a point that skips reports, reports right after a strobe
     - S1, S2
   * - ``indirect_defect``
     - indirect writes to the defect state between reports for the same point,
       a saturated errored-block count
     - S6
   * - ``events``
     - frame slips, lost ticks, persistence, bad seconds, byte strobes on every
       register, unmapped addresses, indirect command errors, every counter and
       interrupt
     -

Results
-------

The figures below come from ``signoff run signoff/pce.toml --only
lock,design,bench,coverage,mutants`` on commit 4839689. The twelve runs take
about 6 s of simulation together.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result
   * - bench
     - every run passes
     - 12 of 12, ``pass_cycles`` 790
   * - line coverage
     - 90%
     - 100% (1,038 of 1,038)
   * - branch coverage
     - 90%
     - 99.8% (436 of 437)
   * - mutants, all modules
     - 26 of 30
     - 26 of 30 (4 more proved equivalent)
   * - mutants, control logic
     - 14 of 20
     - 17 of 20

The uncovered branch is the wait of the pass START phase for an indirect write
still in flight. The write finishes within the eight cycles that START always
takes, so no input found reaches it. The same reason leaves two mutants alive
(the START hold and the request that feeds it).

Known weaknesses
----------------

These mutants survive, and no test is planned for them:

* The saturation of the 16-bit ``FRAME_SLIP`` counter. Reaching it takes 65,535
  slipped strobes, far beyond a run's length.
* The read-capture enable of the group state SRAM wrapper stuck on. It changes
  the wrapper's read register only after its consumer has taken the data.
* An inverted top address bit of the group state sweep. The sweep still writes
  every word, only in another order.
* The two START-phase mutants named above.
* A lost reset of one intake pipeline register whose valid bit is reset.
* The walker's hold of an indirect tree access that arrives during a walk. The
  register block never issues one then, so the hold cannot be reached.

In the gate-level runs the design starts from random or all-ones states, so
the testbench judges no handshake and no output until the starting reset has
passed the synchronizers (six core edges, four AXI edges).

The X and Z checks of the testbench do not act in two-state Verilator. The
project's four-state simulation covers the control outputs after each reset
instead. Icarus cannot elaborate the RTL (struct assignment patterns in the
intake, and variable indices on the outer dimension of packed arrays in the
resolver and orderer), so it simulates the synthesized netlist with the kit's
cell models.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Command
     - What it checks
     - Seen to fail on
   * - ``make four-state``
     - Icarus, every input X except clocks and valids: no control output is X
       or Z once each reset (core alone, AXI alone, both) has acted
     - ``--break-reset trg_valid`` (reset of one output flop removed)
   * - ``make scan-sim``
     - traces the twelve chains in the placed netlist and shifts a distinct
       pattern through each at 40 ns in Icarus
     - ``--break scan-enable``, ``--break swap``
   * - ``make check-floorplan``
     - utilization, keep-out, pin sides, macro orientation, routing layers,
       chain count and lengths on a placed database
     - ``make check-floorplan-bad`` (a macro turned the wrong way)
   * - ``make clock-report``
     - insertion delay and skew of both clocks at the slow and fast corners,
       from the final database and its extracted parasitics
     - a placed database without parasitics (``CLOCK_DB=5_place.odb``)
