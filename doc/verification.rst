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

Where the interface leaves an outcome free, a case can read a register that shows
which outcome happened (a condition read) and give each later check for both
outcomes, and the bench runs only the one that matches. A strobe event can also
be a burst that pulses ``frame_strobe`` at every other edge.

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
       a saturated errored-block count, and an indirect defect write handed
       over at 16 delays before a strobe with reports of another point right
       after it: a write still busy 150 cycles into the pass must be missing
       from the pass, and one that has ended must be in it; a second boundary
       at 12 delays after a report that waits in the intake, between reports of
       the same point, with the defect word checked against both orders
     - S6
   * - ``events``
     - frame slips, lost ticks, persistence, bad seconds, byte strobes on every
       register, unmapped addresses, indirect command errors, every counter and
       interrupt, three reports of one point right before a strobe (the pass
       waits for the last), and 67,000 strobes at every other edge, which take
       ``FRAME_SLIP`` to its saturation at 65,535
     -

Results
-------

The figures below come from ``signoff run signoff/pce.toml --only
lock,design,bench,coverage,mutants`` on commit 6cc4f40
(the RTL frozen at 4839689). The twelve runs take 6.2 s of simulation together,
of which the strobe burst of ``events`` takes about 1.5 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result
   * - bench
     - every run passes
     - 12 of 12, ``pass_cycles`` 790 (``workload``); the figure pass of
       ``events`` waits for three reports of one point and takes 795
   * - line coverage
     - 90%
     - 100% (1,038 of 1,038)
   * - branch coverage
     - 90%
     - 100% (437 of 437)
   * - mutants, all modules
     - 26 of 30
     - 28 of 30 (4 more proved equivalent)
   * - mutants, control logic
     - 14 of 20
     - 18 of 20

Before these tests, on 3f77146 itself, the same run gave 99.8% of branches
(436 of 437), 26 of 30 mutants in all modules and 17 of 20 in control logic,
with 4.6 s of simulation.

The branch that was not covered then is the wait of the pass START phase. No
run had a report of the closed window or an indirect write still in flight
eight cycles after the strobe. Both now occur. In ``events``, three reports of
one point come right before a strobe, and each waits until the one before it is
written. In ``indirect_defect``, an indirect write that the core takes just
before it accepts the strobe waits for reports accepted after the strobe, so it
lands well after those eight cycles. The handover latency of an AXI write is
not fixed, so the case hands the write over at 16 delays, 0 to 15 cycles before
the strobe, and checks each outcome against what the command's busy bit showed
150 cycles into the pass. In the current design delay 5 hits the cycle in which
the START hold decides the outcome, and delays 0 to 4 leave the write waiting
for the end of the pass.

These tests kill three mutants that survived before. The burst in ``events``
kills the saturation of ``FRAME_SLIP``, which then reads 0x0510 instead of
0xFFFF. Both new waits kill the START hold, whose mutant leaves the pass
without a walk, so the pass never ends. The request term that feeds the hold is
killed in ``indirect_defect``: at delay 5 its mutant starts the walk before the
write lands, and the pass misses the write that the busy bit shows as done.

No other run puts a second boundary near a report: the case generator keeps
eight cycles between a report and a tick, so that the model's order of the two
is the design's. ``indirect_defect`` therefore also ends with 12 trials of one
point. In each, a tick opens a second and a report of 60 blocks opens the
point's count. Two reports of another point and a second report of the point
(50 blocks) are offered back to back, so that the point's report waits in the
intake behind the other point's second report, which waits for the first to be
written. A tick follows the point's report after 0 to 11 cycles, and a third
report (5 blocks) comes after the tick. The interface leaves free whether the
second report is written before or after the boundary, so the point's defect
word is read after the third report and checked against both orders, told
apart by a bit of the count. Before the boundary, the closed second holds 110
blocks and is bad against the threshold of 100 (run 1, count 5). After it, the
closed second holds 60 blocks and is good (run 0, count 55). A report that the
intake adds to the old second while the point's second flag stays set into the
new one closes no second (run 0, count 115) and fails the run. In the current
design delays 0 to 5 put the second report in the new second and 6 to 11 in
the old one, and delays 3 and 4 put the boundary in the cycle in which the
report is issued and in the cycle after it. The intake keeps a boundary of
either cycle with the report, as ``boundary`` of its second stage, and one of
the stage after it is read directly.

With ``rtl/pce_intake.sv`` line 264 changed from ``stage1.boundary |
second_boundary`` to ``stage1.boundary & second_boundary``, run
``test=indirect_defect`` fails at the read of delay 3: ``IND_DATA`` reads
0x00100730 (count 115) against 0x00100370 (count 55). Before these trials every
run passed with that change. With either term of line 264 alone, the run fails
at delay 3 (``second_boundary`` alone) or delay 4 (``stage1.boundary`` alone).
These were bench runs (``signoff run --only bench``) on a working copy of
commit a6e74ee with the new case files and the one line changed.

Known weaknesses
----------------

Four mutants survive (numbers of the default draw). No input can reach any of
them, for the reasons below. The sign-off tool proves none of them, so each
stays a listed miss:

* Mutant 4, ``rtl/pce_sram_256x32.sv:45``, ``~p0_write`` stuck at 1 in the
  group state wrapper: the port-0 read register also loads at the end of the
  cycle after a write. Every consumer of group state port-0 data (the drain
  and the indirect read) takes it in the cycle after the wrapper loads it, two
  cycles after its own read. After a read in cycle C and a write in C + 1, the
  extra load happens at the end of C + 2, once the data has been taken. No
  other order puts an extra load between a read and the use of its data. With
  the bench's SRAM model, which changes its output only on a read, the extra
  load even writes back the value that the register already holds. The proof
  cuts the SRAM out, so its output is free there.
* Mutant 12, ``rtl/pce_orderer.sv:421``, bit 7 of the group state sweep
  address inverted at its register: the sweep visits n XOR 0x80 for even n and
  n for odd n. That is a permutation of the 256 addresses, and the sweep still
  ends after 256 writes of 0x0F000F00, because its end test sees the inverted
  value 0xFF at n = 255. Nothing reads the group state during the sweep.
  Strobes are ignored then, so there is no resolve and no drain, and indirect
  accesses wait for the sweep to end. A core reset restarts the sweep. Only
  the SRAM's address pins differ, and the rule that sets aside an inverted
  address bit needs it inverted at every access, not only in the sweep.
* Mutant 105, ``rtl/pce_intake.sv:357``, ``stage3`` never reset: every reader
  of ``stage3`` (the update slots, the hazard check, ``pre_strobe_pending``) is
  gated by ``stage3_valid``, which is still reset. ``stage3`` also loads
  ``stage2`` at every edge, and ``stage2`` is held at 0 in reset. The clocks run
  through every reset, and the core logic reset spans at least one edge, so
  ``stage3`` is 0 after the first edge of the reset anyway. The
  proof did not finish within its limit.
* Mutant 106, ``rtl/pce_walker.sv:366``, ``tree_waiting`` stuck at 0 in
  ``tree_pending``: the walker loses a tree map request that arrives while it
  reads the tree in a walk. The register block issues a tree map access only
  while no pass runs. When the access is issued in the cycle of an accepted
  strobe, the START phase holds the walk until it is done, and the START hold
  is tested now (above). So no request meets a walk. The proof did not finish
  within its limit.

The test of the START hold for a write in flight depends on one of its 16
delays hitting a single cycle. The bench cannot check that one does, because
the interface does not fix the AXI handover latency. A change to the handover
that moves that cycle out of delays 0 to 15 (it is at delay 5 now) leaves the
hold untested without failing a run. In the same way, the trials of a second
boundary near a report depend on delays 3 and 4 reaching the cycle in which
the waiting report is issued and the cycle after it. A change to the intake
that makes the report wait longer than about ten cycles moves those cycles out
of delays 0 to 11, and no run fails for it.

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
