Design review
=============

Before design work started, the architecture plan of ``pce`` was reviewed by
readers who had no part in it and had only the requirements and the plan. They
worked concrete cases through it step by step, recomputed its budgets, and
reported only faults that they could show with a failing case. Findings R1 to
R12 come from that review. Findings S1 to S16 are failing cases found later,
each of which changed the architecture or the flow. The fix of S3 replaces the
one first made for R2. Findings T1 to T12 come from a second review, of the
specification's section Clock and reset distribution, and U1 to U19 from a
third, of its section Short revision. V1 to V9 come from a fourth review, of
the section Clock and reset distribution as rewritten for the release 1.1 clock
tree, whose flow is that of commit d8a4b35 and which was not adopted, so that
their fixes apply to that flow. Each of
those had only the requirements and the one section.

Each finding is covered by a run of the top-level testbench (named as in the
testbench), by a sign-off check, or by the floorplan check script.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 35 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A parent three positions ahead is written into the status array in the
       cycle in which the child's first lookup stage samples it. The sample holds
       the old value and the later compare no longer sees the parent, so the
       child's server fail comes one pass late.
     - high
     - The compare is made in the sampling cycle against every status that the
       sample cannot contain, the one written in that cycle included, and each
       stays in the bypass until its child has passed.
     - ``walker_bypass``
   * - R2
     - Group 3 goes to SF, ``trg_ready`` stays low until the strobe that reuses
       the bank, and the trigger is discarded. Later passes see no change, so the
       SF never reaches the APS controller.
     - high
     - First fixed by linking every group in the pass after an overrun. That fix
       is replaced by the pending flags of S3.
     - ``overrun``
   * - R3
     - A revertive group is in WTR when ``core_rst_n`` is pulsed. A sweep to NR
       makes the first pass compute NR, see no change and send nothing, so the
       controller waits in WTR for good.
     - high
     - The sweep writes request code 0xF, which the resolver never produces, so
       the first pass after a core reset sends every group's request. A running
       WTR ends at the reset.
     - ``core_reset``
   * - R4
     - A strobe 200 cycles after a core reset starts a pass while the sweep is
       at word 200. The walker reads stale defect words and competes with the
       sweep for port 0 of the timers.
     - medium
     - Strobes are ignored, and counted as frame slips, until the sweep ends.
     - ``core_reset``
   * - R5
     - Group 9 changes in two frames in a row while ``trg_ready`` is low. A
       single request field is rewritten before the first bank drains, so that
       request is lost and the group is sent twice with the new one.
     - high
     - The group state word has one half for each bank. The drain reads only its
       own half and change detection reads the other.
     - ``bank_reuse``
   * - R6
     - ``enable`` is cleared during a walk, and an indirect write to group map A
       lands in the pass while the matching write to map B is still waiting. The
       resolver reads a new A word with an old B word.
     - high
     - Map and timer writes are admitted only while no pass is running, whatever
       ``enable`` says.
     - ``config_races``
   * - R7
     - Software writes map A, polls, then writes map B. The two writes land
       before different passes, and one pass resolves the group with a new
       working member and the old protect.
     - medium
     - One indirect command writes both maps in the same cycle. Changes that span
       several tree map words are made with ``enable`` cleared.
     - ``config_races``
   * - R8
     - ``core_rst_n`` falls so that the asynchronous clear of ``trg_valid`` and
       ``trg_data`` reaches the APS controller at its sampling edge, which
       captures a valid trigger with part of its group id cleared.
     - medium
     - Each reset is asserted and released through its two-flop synchronizer,
       so every flop clears on a clock edge.
     - ``core_reset``, ``axi_reset``, ``short_reset`` (no half-cleared beat,
       protocol checks), sign-off recovery and removal timing
   * - R9
     - With ``trg_ready`` only registered, the output register learns of a
       transfer one cycle late and presents the trigger again, so it is taken
       twice. The AXI B and R channels fail alike.
     - medium
     - ``trg_ready``, ``s_axi_bready`` and ``s_axi_rready`` drive the load enable
       of a two-entry output stage beside their pins, timed against their
       budgets. Every other input is registered first.
     - ``ready_random``, sign-off port budgets
   * - R10
     - The first outline put 1.83 mm2 over a 4.3 mm2 core less a 0.18 mm2
       keep-out, which is 44% instead of 42%, and 45.8% after the strip.
     - medium
     - The outline was recomputed (specification, section Sizes and margins),
       and the first synthesis fixes the figures.
     - floorplan check script (utilization in both outlines)
   * - R11
     - Sign-off adds its fixed SRAM share to the power that the Liberty gives
       for running clocks, so 6 mW for each SRAM would have counted about 54 mW
       instead of 36 mW.
     - medium
     - The fixed share is 3.7 mW for a 32x512 and 4.4 mW for a 32x256 SRAM, so
       each counts at least 6 mW. SRAM clocks are never gated.
     - sign-off ``ir`` check and its power figures
   * - R12
     - The planned cell count in the limits was twice the estimate, so the size
       check would have passed a netlist of three times the estimated cells.
     - low
     - The limits plan 34,000 cells, so the size check allows at most 51,000.
       Area is held by the outline and utilization, and ``POINTS`` is set at the
       first synthesis to come nearest 34,000 cells as placed.
     - sign-off ``size`` check
   * - S1
     - One frame-parity bit makes a defect flicker when a point skips a frame's
       report. A stored fail then reads as old data every second pass.
     - high
     - One late flag per point, set when a report accepted after the strobe is
       written and cleared for all points at each accepted strobe. A point
       without a late report keeps its stored value.
     - ``timers``
   * - S2
     - A hold-off of 1 (100 ms) could expire about 12 us after the defect,
       because the pass after the starting one applied a tick that arrived just
       after the start.
     - medium
     - A hold-off of N > 0 expires on the (N + 1)th tick applied after its
       starting pass, and the starting pass never counts a tick.
     - ``timers``
   * - S3
     - With an APS controller that takes one trigger in six cycles, overrun
       recovery repeats forever. Every recovery pass links all 256 groups, and
       the same lowest 50 are discarded in every round.
     - high
     - A pending flag per group and bank, set on linking and cleared when the
       trigger enters the output stage. A pass links changed groups and those
       still pending in the bank that it reuses.
     - ``overrun``
   * - S4
     - The AXI side could miss a core reset one core cycle long and hang, or
       accept an address while the core is already in reset.
     - high
     - The synchronized core reset request drives ``core_down``, which lasts at
       least four core cycles and stops ``pce_axi`` first. The core logic is
       reset two axi cycles later, and a transfer already handed over ends with
       SLVERR.
     - ``short_reset``
   * - S5
     - Skew between the two clock ports was not covered on the paths between
       ``pce_axi`` and ``pce_regs``. A hold check with zero slack would fail with
       0.2 ns of port skew.
     - high
     - The integration requirement limits the skew between ``core_clk`` and
       ``axi_clk`` at the block's ports to 150 ps, and the constraints add 150 ps
       to the setup and hold uncertainty between the two clocks in both
       directions.
     - sign-off timing (``func`` mode, both corners)
   * - S6
     - An indirect write to the defect state could be lost during an intake
       read-modify-write of the same point.
     - medium
     - The intake stops taking reports, empties its pipeline and then performs
       the access. The write lands after every report accepted before the
       command and before every report accepted after it.
     - ``indirect_defect``
   * - S7
     - The first synthesis gave about 6,450 scan flops on ``core_clk``. The plan's
       seven core chains would each hold about 920 flops, against the limit of
       about 600, and a longer shift.
     - medium
     - The scan ports grow to twelve chains, eleven on ``core_clk`` and one on
       ``axi_clk``, so no chain holds more than about 590 flops. The ports are
       test-only and sit on the south edge.
     - floorplan check script (chain count and lengths), scan shift simulation
   * - S8
     - The clock tree stage split only the leaf nets longer than 200 um, after
       the tree builder had balanced them, so some registers sat one
       ``clkbuf_8`` later than the rest. ``core_clk`` skew was 1.159 ns at the
       slow corner on the extracted layout, and 3 of the 111 port registers
       were 0.602 ns from the mean against 0.5 ns (base-8).
     - high
     - Every leaf net gets the extra level, so every register sees it once.
       Each SRAM clock pin gets a leaf buffer of its own. A delay cell ahead of
       each leaf buffer balances the leaves of ``core_clk`` (specification,
       section Clock and reset distribution).
     - clock report and sign-off clocks check (base-9)
   * - S9
     - The synchronized core reset reached about 6,150 reset pins through a
       chain of eight ``buf_4`` of about 1 ns each, which repair had built.
       Recovery was the worst path group at the clock tree stage and at global
       route, and the reset arrived up to 10.8 ns after its launching edge
       (base-8).
     - medium
     - The placement stage builds a balanced four-level ``buf_8`` tree with
       leaves of at most 32 pins within 150 um, and each stage reports its
       arrival and the recovery and removal slack.
     - reset tree lines of each stage's timing report, sign-off timing (base-9)
   * - S10
     - The ECO repaired on the parasitics of the routed layout, then routed
       635 nets again without timing the result. Twelve pins failed slew (up to
       2.474 ns against 1.5) and two failed capacitance at sign-off. A
       ``clkbuf_1`` that repair had inserted on a net without parasitics
       ended up driving 695 um, and one rerouted net grew from 507 to 953 um
       (base-8).
     - high
     - The ECO runs in rounds: check both modes at both corners on the
       extracted layout, repair, route, extract again, at most three rounds,
       and fail while anything is still over. Repair in the ECO leaves the
       ``_1`` buffers out. On base-8 a second round found the layout clean.
     - ECO stage log, sign-off electrical check (base-9)
   * - S11
     - The global route stage repaired slew before its last antenna repair,
       whose diodes then loaded their nets again: 149 pins were over their slew
       limit, up to 3.25 ns against 1.5, on nets with a dozen diodes, and the
       routed layout failed setup by 3.253 ns through one of them (short-1).
     - high
     - The stage repairs slew and capacitance once more after the last antenna
       repair and routes the moved nets again.
     - global route stage report (base-10, short-2, base-11 and short-3: no slew pin left)
   * - S12
     - The LEF abstract obstructed every layer over the whole die, the
       keep-out too, so the chip could neither place the process monitor in it
       nor wire it.
     - medium
     - The views stage writes each obstruction below met5 as the die less the
       keep-out, and fails if it finds no keep-out blockage or an obstruction
       that is not the whole die.
     - views stage log and the committed LEF views (base-10, base-11, short-3)
   * - S13
     - The resizer stopped the ECO's third round with RSZ-0074, on a net whose
       global route, rebuilt from the routed database, reached one of its ten
       pins. A repair without buffering stopped the same way on another net.
       The stage failed with one clock gate enable at -0.361 ns (short-3).
     - high
     - The round keeps what setup repair had done when it stops on this
       error, and the next round's check on its own extraction decides.
     - ECO stage log, rounds 3 and 4 (short-3)
   * - S14
     - The root net of the orderer's bank 0 head clock subtree, driven by a
       ``clkbuf_16``, was routed 2,479 um around the crowded centre, and two
       clock buffer inputs on it failed sign-off's electrical check at 1.501
       and 1.500 ns of slew against 1.5 ns, where the ECO's check had passed them
       (short-10).
     - high
     - Each ECO round counts clock pins over 1.40 ns and gives their driver
       the next larger size, or, at the largest size, a second cell of its
       kind at the middle of its slow loads.
     - ECO stage log, sign-off electrical check (short-13)
   * - S15
     - Setup repair in the ECO swapped the inputs of a gate on an SRAM data
       path and counted 0.6 ns of gain; the swapped nets kept their old wires,
       and routed again they gave none. The stage failed after four rounds at
       -0.497 ns (short-11).
     - high
     - Every net whose pins change is routed again, and setup repair in the
       ECO swaps no pins.
     - ECO stage log, sign-off slack check (short-13)
   * - S16
     - The ECO's clock slew repair moved the mean ``core_clk`` arrival 63 ps
       earlier, and two port registers on leaves that the leaf balance had
       given its slowest delay cell ended 0.530 ns from the mean against 0.5
       ns (short-11).
     - high
     - Each ECO round counts the port registers over 0.45 ns from their
       clock's mean and gives the delay cell of their leaf a faster or slower
       cell of the leaf balance's list, to within 0.40 ns.
     - ECO stage log, sign-off clocks check (short-13: 0.376 ns)
   * - T1
     - An SRAM clock pin hung on a register leaf adds a long branch and the pin
       to that leaf, slowing its registers and their clock-pin slew, and the
       two clock pins of one SRAM land on different leaves.
     - high
     - Each SRAM clock pin gets a ``clkbuf_8`` of its own beside the pin, and
       the leaf balance covers it like a register leaf.
     - clock report, SRAM clock pins at both corners (base-9)
   * - T2
     - The extra leaf level bounded the span of a cluster but not its load, so
       leaf delays varied with the number of registers, after the builder had
       balanced.
     - high
     - Clusters hold at most 24 registers, and the leaf balance measures each
       leaf after the level is built.
     - clock report, sign-off clock slew (base-9)
   * - T3
     - The SRAM address and mask pins have a 0.04 ns slew limit in the SRAM
       Liberty that no cell meets.
     - high
     - Known before layout. The pins are listed under ``[[timing.macro_pin]]``
       with their reason, and the flow holds them to 0.5 ns (specification,
       section Timing).
     - sign-off electrical check, ECO stage check
   * - T4
     - Scan shift could cross between the clocks or reset the AXI registers in
       mid-shift.
     - medium
     - No chain mixes clocks, and ``test_mode`` releases both synchronizers.
     - scan shift simulation, sign-off ``shift`` mode hold
   * - T5
     - The ``axi_clk`` delay stages are matched to ``core_clk`` at the slow
       corner only and may be early at the fast one.
     - medium
     - No change. Hold between the clocks is timed at the fast corner with the
       port skew limit added to the uncertainty.
     - sign-off timing at the fast corner, clock report (base-9)
   * - T6
     - SRAM read data is launched by the falling clock edge, so the edge that
       the SRAM pin balance aims at is not the one that launches the data.
     - medium
     - No change. Sign-off times the SRAM read paths from the edge that the
       SRAM Liberty gives.
     - sign-off timing
   * - T7
     - Reset assertion across the tree is not timed.
     - medium
     - No change. The assertion passes the synchronizer too, so it is
       synchronous at every register, and the testbench checks that no port
       takes a transfer while the logic behind it is in reset.
     - ``short_reset``, sign-off crossings
   * - T8
     - Clock-gate enable paths lose the gate's lead over its registers.
     - medium
     - No change. They are timed like any other path.
     - sign-off timing
   * - T9
     - The port register limit applies at every corner.
     - medium
     - No change. Sign-off checks it at every corner.
     - sign-off clocks check (base-9)
   * - T10
     - The short revision must build the leaf level, the SRAM leaf buffers, the
       leaf balance, the ``axi_clk`` stages and the reset tree again.
     - medium
     - The short revision runs the same stages from the frozen netlist.
     - sign-off of ``pce-short``
   * - T11
     - Reset release: no failure shown, and the top reset net drives about
       2.5 mm.
     - low
     - The upper reset nets are left to repair, which adds repeaters where a
       net is slow.
     - reset tree lines of each stage's timing report
   * - T12
     - A clock pin on the south edge inside the span of the keep-out could not
       be routed.
     - low
     - No change. Both clock pins sit at the centre of the south edge.
     - floorplan check script
   * - U1
     - The short revision gave sign-off the frozen netlist compressed, which
       Verilator and Icarus cannot read for the gate-level runs.
     - high
     - ``files.synth`` and the ``[frozen]`` start are ``build/short/1_frozen.v``,
       which the floorplan stage copies after checking the digest.
     - sign-off of ``pce-short`` (gatesim, equiv, frozen)
   * - U2
     - Nothing tied the delivered base revision to the frozen netlist, so a base
       rebuild that stitched differently would still pass.
     - high
     - The base revision's ``make signoff`` checks its ``4_scan.v`` against the
       digest (``make check-frozen``).
     - ``make check-frozen``, seen failing on a copy with one scan input renamed
   * - U3
     - The frozen netlist was committed, and the requirements allow no committed
       netlist.
     - high
     - Only its digest and notes are committed. make rebuilds the netlist from the
       RTL.
     - ``make check-frozen`` on a clean build
   * - U4
     - The band between the SRAM rows is 55.2 um lower in the short revision, and the
       plan gave no congestion figure for it.
     - high
     - No change to the plan. The global route of the short revision reports its
       overflow by layer, judged before detailed routing.
     - global route of short-1
   * - U5
     - The frozen netlist carries the buffers and sizes of the base placement into a
       new placement.
     - medium
     - No change. Global placement removes the buffers and repair sizes cells again.
       The ``[frozen]`` logic check allows both.
     - short-1 stage timing
   * - U6
     - On a clean checkout the short revision needs the base revision's final
       database for the kept-pin check, and the fault needs both databases.
     - medium
     - ``make signoff REVISION=short`` runs after the base revision's. The fault
       names both databases under ``needs``.
     - sign-off of ``pce-short``
   * - U7
     - The flow's utilization limits differ between the revisions (42% plus 3 points,
       48%).
     - medium
     - No change. They are the floorplan check's targets from the requirements. The
       locked limits are the same for both revisions.
     - floorplan check script
   * - U8
     - That equivalence compares the scan paths of the short revision was not shown.
     - medium
     - ``[[inserted]]`` with ``stage = "synthesis"`` makes the frozen netlist the
       reference with its scan.
     - sign-off equiv of ``pce-short``
   * - U9
     - The kept-pin check compares databases only, and its bad case moves a west pin
       only.
     - medium
     - No change. The LEF views of both revisions come from those databases.
     - ``make check-pins``, ``make check-pins-bad``
   * - U10
     - No check looked for shapes inside the keep-out.
     - medium
     - The floorplan check script fails on any row, cell, net shape or pin
       shape of met1 to met4 in the keep-out, and ``make signoff`` runs it on the
       final database. The kept-pin check compares the keep-out's blockages.
     - floorplan check script on the final database of each revision
   * - U11
     - The scan chains keep the base order on a new placement, at a cost in wire that
       was not measured.
     - medium
     - No change. Shift runs at 25 MHz, and shift-mode hold is timed at the fast
       corner.
     - scan shift simulation, sign-off ``shift`` mode of ``pce-short``
   * - U12
     - The rebuilt clock tree changes the SRAM clock arrival and the port skew.
     - medium
     - The same clock tree stage runs, and every figure is checked again.
     - clock report and sign-off clocks check of ``pce-short``
   * - U13
     - The power grid over the moved SRAMs was predicted, not measured.
     - low
     - No change.
     - sign-off grid and IR checks of ``pce-short``
   * - U14
     - The reset tree is rebuilt with no stated check.
     - low
     - Each stage reports the reset arrival and the recovery and removal slack.
     - reset tree lines of short-1's reports
   * - U15
     - Scripts could carry base coordinates or names into the short outline.
     - low
     - No change. The scripts find objects by query and derive places from the
       outline.
     - floorplan check script on short-1
   * - U16
     - North pin paths and the side pins' height limit against the moved SRAMs were
       not measured.
     - low
     - No change.
     - sign-off port timing of ``pce-short``
   * - U17
     - CI does not run the short revision.
     - low
     - No change. CI stops at global placement of the base revision, and the short
       revision is run with the full flow.
     - short-1
   * - U18
     - The row grid and the rows above the north SRAMs change with the outline.
     - low
     - No change. Sign-off checks the placement and the taps.
     - sign-off placement check of ``pce-short``
   * - U19
     - The hand-off views and run records must be kept apart per revision.
     - low
     - Views are built into each revision's build folder and committed under
       ``views/REVISION``.
     - ``make views REVISION=short``
   * - V1
     - A gate copy that drives a full cluster of 24 pins as a ``sdlclkp_1``
       gives its pins a slow edge and arrives late against the ``clkbuf_8``
       leaves.
     - high
     - Copies sized by load (``sdlclkp_2`` up to 8 clock pins, ``sdlclkp_4``
       above, on clusters of up to 24 within 120 um) did not answer it: run
       base-12 left 2,164 clock pins at up to 303 ps at the typical corner.
       Every copy is now an ``sdlclkp_4`` on at most 8 registers within
       80 um, and the section names the copy as its cluster's leaf driver.
     - sign-off clocks check (base-12 failed; base-13 passed, 128.9 ps)
   * - V2
     - Hold between the clocks ignores the 150 ps between the clock ports.
     - high
     - No change. The constraints add 0.20 ns of hold and 0.51 ns of setup
       uncertainty between the clocks in both directions, which the section
       now states.
     - sign-off timing at the fast corner
   * - V3
     - A gate copy holds a latch, so equivalence and the short revision's
       frozen check could find state points that the frozen netlist lacks.
     - high
     - None needed. Sign-off proves equivalence with the copies and counts
       them as clones: ``signoff run --only equiv`` and, with the short
       revision's configuration, ``--only frozen,equiv`` passed on trial C3's
       clock tree database.
     - sign-off equiv and frozen checks of both revisions
   * - V4
     - The skew budget does not close: the 1% of leaves above the target,
       the step of the fastest cell and the error between global route and
       extraction add up to more than 0.40 ns.
     - medium
     - The gate tree is aligned with the register tree at the root, so the
       leaves start within about 0.5 ns of each other, and the balance runs
       again at global route. What remains is measured on the extracted
       layout.
     - clock report of each stage and of the final layout
   * - V5
     - A leaf changed at the clock tree stage could not be changed again at
       global route.
     - medium
     - The rule that a changed leaf waits a round applies within one stage
       only, as the section now says.
     - leaf balance lines of the global route stage
   * - V6
     - Clock-pin slew is checked at a corner that the timing sign-off does
       not use.
     - medium
     - No change. The clock-pin slew limit is the specification's, at the
       typical corner, and the slow and fast corners keep the 1.5 ns limit.
     - sign-off clocks and electrical checks
   * - V7
     - Balancing at the slow corner only leaves skew at the fast corner and
       the ``axi_clk`` delay stages unchecked there.
     - medium
     - No change. The clock report gives skew and insertion at both corners
       for both clocks, and hold is timed at the fast corner.
     - clock report, sign-off hold at the fast corner
   * - V8
     - The clock power aim is not derived, and the copies turn part of the
       tree above them from gated to free-running.
     - medium
     - The finding held: base-13's clock network took 36.7 mW on the
       workload against release 1.0's 20.2 mW, and the tree was not adopted.
     - sign-off power report (base-13)
   * - V9
     - ``axi_clk`` has no figures.
     - low
     - The clock report gives ``axi_clk`` skew and mean arrival at both
       corners beside ``core_clk``.
     - clock report
