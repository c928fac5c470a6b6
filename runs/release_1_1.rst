Release 1.1 runs
================

Release 1.1 keeps release 1.0's clock tree (run record Clock tree for release
1.1 holds the attempts at a new one and why it was not adopted) and changes
the ECO stage: each round routes again only the nets that it touched, with a
retry and a fallback for DRT-1231 (run record ECO rounds without the gcell edge
cut), and setup repair goes on past a stop of the resizer on RSZ-0074. Later
commits add clock slew and port register repairs to the ECO. This record holds
the full runs of both revisions with that stage, and the release runs base-19
and short-13 at its end.

All runs below are ``make signoff`` from an empty build folder, unless their
section says otherwise, the base revision at eight threads and the short revision at six beside it in the same
folder (the short revision starts once the base revision's global placement
is written, since it reuses the base stages up to there and needs the base
revision's final database for the kept-pin check).

Runs base-15 and short-9 (commit 07bfee9)
-----------------------------------------

Both ran on commit 07bfee9, the first commit with the new ECO routing. Their
build folders were lost when the machine was replaced, so no report excerpt
of them is kept; the figures here are those read from their logs while they
ran.

Base-15 repeated base-11 through global route: the stage outputs up to
``7_grt`` had the same content. Stage times, eight threads: synth 32 s,
floorplan 3 s, pdn 7 s, gpl 161 s, place 77 s, cts 286 s, grt 348 s, route
2,747 s, final 135 s, eco 1,425 s, final again 125 s, views 57 s; sign-off
about 20 minutes.

Its ECO took three rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Time
     - Nets routed again
     - Result
   * - 1
     - 822 s
     - 188 touched nets, and 1 more after a DRT-1231 stop and its retry with pin
       access
     - 0 routing violations, 0 antenna nets
   * - 2
     - 303 s
     - 13
     - 0 routing violations
   * - 3
     - check only
     - none
     - clean

Release 1.0's base-11 had taken 736, 455 and 404 nets in its rounds, 400 to
419 of them untouched nets ending on a pin at a gcell edge, and its ECO took
2,304 s in its first round alone (run record Release runs of both revisions).

Sign-off of base-15: SIGNOFF FAIL, 29 checks passed; setup +0.20867 ns, hold
+0.0508 ns, power 75.572 mW on the workload, 32,287 synthesized cells. Only
``rebuilt`` failed: the committed base views were release 1.0's, and the new
ECO route left the port nets of ``rpt_valid`` and ``s_axi_wdata[23]``, ``[20]``
and ``[17]`` with other wires than base-11, so the slow view's ``rpt_valid``
constraint (rise -0.19072 ns against -0.19594 ns, fall -0.09925 ns against
-0.10395 ns) and the pin capacitance of those inputs differed from the
committed views. The base views have to be committed again from a run of the
release commit.

Short-9's stages: floorplan 4 s, pdn 9 s, gpl 129 s, place 51 s, cts 282 s,
grt 621 s, route 3,066 s, final 124 s (six threads). Its ECO failed after
2,823 s:

.. list-table::
   :header-rows: 1

   * - Round
     - Check of the round's input
   * - 1
     - 17 setup, 55 slew, 1 capacitance and 13 antenna failures
   * - 2
     - 2 setup, 14 slew, 1 capacitance
   * - 3
     - 1 setup; setup repair stopped on RSZ-0074 (net ``_14556_``, driver
       ``_34520_/Y``) after one cell change, and the round routed 3 nets
   * - 4 (check only)
     - 1 setup failure, which stopped the stage

The path left was ``orderer_sweep_done_reg`` to the enable of
``u_orderer.g_bank[1].u_head_gate.u_gate``, slack -0.126 ns, with the clock at
the gate's pin at 1.633 ns against 5.426 ns at the launching register (design
review T8), and an ``or4_4`` stage of 1.363 ns on it. Release 1.0's short-3
had stopped on RSZ-0074 at the same net in its third round; there the partial
repair happened to clear the path.

Cause and change (commit ba52c47): the stage took a stop of setup repair on
RSZ-0074 as the end of that round's setup repair, and three rounds were all it
had. Setup repair now marks the net that RSZ-0074 names as dont-touch, so that
the resizer leaves that net's tree as it is, and repairs again, at most three
times per round (``ECO_SETUP_RETRIES``); the marks come off before hold repair.
The stage allows four rounds of repair (``ECO_ROUNDS``). Neither change
touches a round that does not stop on RSZ-0074 or is clean after three
rounds, which holds for every base round so far.

Runs base-16 and short-10 (commits ba52c47 and ec6db06)
-------------------------------------------------------

Both started from an empty build folder on commit ba52c47, base at eight
threads and short at six, and ran to the end of their first ECO. Stage times:

.. list-table::
   :header-rows: 1

   * - Stage
     - base-16 (eight threads)
     - short-10 (six threads)
   * - synth, floorplan, pdn
     - 28 s, 3 s, 6 s
     - the base synthesis; 2 s, 6 s
   * - gpl, place
     - 129 s, 52 s
     - 98 s, 44 s
   * - cts, grt
     - 230 s, 293 s
     - 225 s, 507 s
   * - route
     - 2,320 s
     - 2,739 s
   * - final
     - 133 s
     - 144 s
   * - eco, first (commit ba52c47)
     - 2,638 s, failed
     - stopped by hand in its fourth round
   * - eco, again (commit ec6db06)
     - 1,766 s
     - 3,623 s
   * - final, views
     - 148 s, 76 s
     - 172 s, 98 s

The first ECO of both failed by a fault of commit ba52c47: the setup repair
command was handed to ``tee`` in braces, so ``$::env(SETUP_MARGIN)`` reached
``repair_timing`` as text, every setup repair stopped on STA-0571, and the
script took that for a resizer stop and went on. Base-16's five setup failures
stayed through four rounds and failed the stage. Commit ec6db06 passes the
command as a list and fails the round on an error of any tool other than the
resizer. ``make signoff`` on ec6db06 in the same build folder ran the ECO stage
again from the routed databases (its only changed input), the base revision
beside the short one, while a CI run shared the machine for its first
eleven minutes.

Base-16's ECO, commit ec6db06:

.. list-table::
   :header-rows: 1

   * - Round
     - Check of the round's input
     - Repair and route
     - Time
   * - 1
     - 5 setup, 1 hold, 14 slew, 2 capacitance, 14 antenna nets
     - 73 cells, 188 nets touched; 189 routed again, one of them untouched after
       DRT-1231 on ``reset_tree_0_139_net0`` and its retry with pin access
     - 1,037 s
   * - 2
     - 2 slew
     - 5 cells, 13 nets
     - 385 s
   * - 3
     - clean
     - none
     - 81 s

That is the same sequence as base-15's, and the sign-off figures are the same
to the last digit: setup +0.20867 ns, hold +0.050799 ns, power 75.572 mW on the
workload, 32,287 synthesized cells. The clock report of base-16's final
database, ``core_clk`` at the slow corner: 6,458 registers, insertion 4.117 to
5.120 ns, mean 4.525 ns, skew 1.004 ns, SRAM clock pins 4.238 to 4.491 ns
(base-11: 1.000 ns and 4.524 ns); ``axi_clk`` skew 0.052 ns. Sign-off of base-16
on ec6db06: SIGNOFF FAIL with 29 checks passed and only ``rebuilt`` failing, on
the same view entries as base-15. Commit 52669a0 holds the views of base-16.

Short-10's ECO, commit ec6db06:

.. list-table::
   :header-rows: 1

   * - Round
     - Check of the round's input
     - Repair and route
     - Time
   * - 1
     - 17 setup, 55 slew, 1 capacitance, 13 antenna nets
     - 133 cells, 317 nets touched and routed again
     - 1,654 s
   * - 2
     - 2 setup, 14 slew, 1 capacitance, 1 antenna net
     - 14 cells, 36 nets
     - 768 s
   * - 3
     - 1 setup
     - setup repair stopped on RSZ-0074 at net ``_14556_``, kept it and repaired
       again; 4 cells, 12 nets
     - 656 s
   * - 4 (check only)
     - clean
     -
     - 100 s

Release 1.0's short-3 had routed 736, 455 and 404 nets again in its three
rounds, and its ECO took 7,202 s; short-10's took 3,623 s on a loaded machine.
The clock report of short-10's final database, ``core_clk`` at the slow corner:
insertion 4.318 to 5.733 ns, mean 4.762 ns, skew 1.415 ns, SRAM clock pins 4.492
to 4.992 ns (short-3: 1.412 ns and 4.76 ns); ``axi_clk`` skew 0.027 ns.

Sign-off results (``make signoff`` with ``--record`` for short-10; ``make
signoff-checks`` on base-16's final database after commit 52669a0 for the base
revision):

- Base-16 on commit 52669a0: SIGNOFF PASS, 30 checks; setup +0.20867 ns, hold
  +0.050799 ns, power 75.572 mW, 32,287 synthesized cells. This is not a release
  run: the stages ran on ba52c47 and the ECO on ec6db06, whose flow inputs equal
  those of 52669a0, in one build folder and in two ``make`` runs.
- Short-10 on commit ec6db06: SIGNOFF FAIL, 30 checks passed; setup +0.089644
  ns, hold +0.050342 ns, power 75.431 mW. Failed: ``electrical``, with two
  clock buffer inputs over the 1.5 ns slew limit at the slow corner in both
  modes, ``clkbuf_3_3_0_u_orderer.g_bank[0].head_clock/A`` at 1.501 ns and
  ``clkbuf_3_2_0_u_orderer.g_bank[0].head_clock/A`` at 1.500 ns, in the subtree
  of the orderer's bank 0 head clock gate, which the ECO's own check at round 4
  had passed; and ``rebuilt``, since the committed short views are short-3's
  (37 slow and 18 fast Liberty entries differ, port pin capacitances and the
  ``rpt_valid`` constraint). Short-10's views are not committed, and its
  figures are not in ``runs/signoff.csv``, which keeps short-3's.

Not done then: the slew of the two clock buffer inputs was not repaired (the ECO's
repair leaves clock nets to the clock tree stage; sizing the net's driver in
the ECO, or a lower clock slew target in the tree stage, are the candidates,
not tried); no release run from an empty build folder on one commit has run
for either revision.


Runs base-17 and short-11 (commits 23ff0b3 to 24c713b)
-------------------------------------------------------

Both started from an empty build folder on commit 23ff0b3 and ran to their
final database before the ECO (``make final``), base at eight threads and
short at six, on a new machine. Every stage output up to there is that of
base-16 and short-10, whose flow inputs are the same. Stage times:

.. list-table::
   :header-rows: 1

   * - Stage
     - base-17 (eight threads)
     - short-11 (six threads)
   * - synth, floorplan, pdn
     - 27 s, 2 s, 6 s
     - the base synthesis; 2 s, 6 s
   * - gpl, place
     - 120 s, 52 s
     - 99 s, 44 s
   * - cts, grt
     - 221 s, 271 s
     - 198 s, 498 s
   * - route
     - 2,204 s
     - 2,550 s
   * - final
     - 100 s
     - 105 s

The ECO stage then ran on three commits in the same build folder.

Cause of short-10's clock slew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read on short-11's final database before the ECO (the flow's extraction,
slow corner): the four clock pins of ``core_clk`` with the largest slew are
``clkbuf_3_0_0`` to ``clkbuf_3_3_0`` of the orderer's bank 0 head clock
subtree, at 1.473 to 1.480 ns; the next is 0.793 ns. All eight level-3
buffers of that subtree hang on one net, ``clknet_0_u_orderer.g_bank[0].head_clock``,
driven by ``clkbuf_0`` (``clkbuf_16``, the largest clock buffer) at
(1902, 627) um, with loads from x = 1619 to 2155 um and y = 589 to 663 um. Its
route is 2,479 um long (met1 696, met2 602, met3 626, met4 556 um) and runs
north to y = 1,152 um around the crowded centre, for 0.509 pF of wire; the
four west loads at the far end of that detour read 1.47 to 1.48 ns. In the
base revision no clock pin reads more than 0.8 ns. Routing that net again
alone on a copy of the database gave the same path (2,474 um). With a second
``clkbuf_16`` at the middle of the four west loads driving them, the two nets
routed to 1,009 and 210 um.

Change (commit bf3fc13): each ECO round's check counts the input pins on a
clock network whose slew exceeds ``ECO_CLOCK_SLEW`` (1.40 ns, below the cells'
1.5 ns, since sign-off's extraction read 1.501 ns where this one read 1.48),
and the repair gives each such pin's driver the next larger size of its cell,
or, for a driver at the largest size, a second cell of its kind at the middle
of its slow loads. Setting ``set_max_transition -clock_path`` did not change
the count of ``sta::max_slew_violation_count`` here, so the pins are compared
one by one. A check-only round on base-17's final database counted 1,499
clock pins over a limit of 0.2 ns and none over 1.40 ns.

ECO on commit bf3fc13
~~~~~~~~~~~~~~~~~~~~~

Base-17's ECO repeated base-16's rounds (73 cells and 188 nets touched and 189
routed again in round 1, 756 s; 5 cells and 13 nets in round 2, 291 s; clean
at round 3), with no clock pin over 1.40 ns in any round. ``make signoff`` on
bf3fc13: SIGNOFF PASS pce-base, 31 checks; setup +0.20867 ns, hold +0.050799
ns, power 75.572 mW, the figures of base-16, and ``rebuilt`` passed on the
views of commit 52669a0.

Short-11's ECO put the second ``clkbuf_16`` in round 1 and no clock pin was
over 1.40 ns after it, but the stage failed after four rounds of repair:

.. list-table::
   :header-rows: 1

   * - Round
     - Check of the round's input
     - Repair and route
   * - 1
     - 17 setup, 55 slew, 1 capacitance, 4 clock pins, 13 antenna nets
     - the clock split, 134 cells, 308 nets touched and routed again; 1,216 s
   * - 2
     - 3 setup, 2 hold, 15 slew, 1 capacitance
     - 17 cells, 39 nets
   * - 3
     - 3 setup
     - 4 cells, 11 nets; 343 s
   * - 4
     - 2 setup
     - 6 cells, 7 nets; 332 s
   * - 5 (check only)
     - 2 setup, which stopped the stage after 2,931 s
     -

The two paths left run from ``u_orderer.write_bucket[0]_reg`` to
``u_group_state.u_sram/din0[20]`` and ``din0[4]``, at -0.497 and -0.373 ns,
through an ``o2111ai_4`` (``_27156_``) of 1.209 ns. Neither passes the bank 0
head clock subtree. The path was at -1.474 ns on the final database before
the ECO, as it is in short-10, whose rounds happened to clear it. In round 4,
setup repair swapped that gate's inputs and counted the path at +0.10 ns;
the swapped nets were not routed again, since the round routed only the nets
of added, resized or moved cells, and the extracted path stayed at -0.497 ns.

ECO on commits fd92f52 and 24c713b
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit fd92f52 routes again every net whose pins changed. Two more rounds on a
copy of short-11's round-4 output, with the stage allowed six rounds: each
round swapped ``_27156_``'s B1 and C1 inputs (the database shows the swap),
routed the two nets again, and the extracted path read -0.480 ns, 1.193 ns
through the gate against 1.209 ns before. The resizer's gain from the swap
was not there once routed. Commit 24c713b runs setup repair with
``-skip_pin_swap``.

The ECO of fd92f52 in the build folder was stopped for that commit. Its base
run showed a weakness of the flow: ``flow/eco.sh`` starts from ``9_final``,
which after a finished ECO is the final database written from that ECO's
output, so an ECO stage run again in the same build folder after a finished
one starts from the repaired layout (base-17's check found it clean at once).
A run from an empty build folder is not affected. For the next ECO,
``8_eco.odb`` of base-17 was removed by hand, so that the final stage wrote
``9_final`` from the routed database again. Since commit fa6bde7 the final
stage writes its source to ``9_final.source``, and the ECO's first round
stops unless that is ``8_route.odb``; run by hand with ``8_eco.odb`` and with
no such file, ``flow/eco.sh`` stopped with exit status 1.

ECO on commit 24c713b
~~~~~~~~~~~~~~~~~~~~~

Two more rounds on the copy of short-11's round-4 output with commit 24c713b
(no pin swaps): the repair of round 5 took the path from -0.497 to -0.140 ns on
its estimates and then stopped on RSZ-0074 at net ``net7535`` (driver
``place7493/X``, a ``clkbuf_4`` on that path: "found route to 1 pins, expected
11"), kept that net and stopped on it again; the check of round 6 still found
the two SRAM paths failing. Two variants of the round were tried on the same
copy and not adopted, since RSZ-0074 stopped the repair at the same net in
both: a global route of every net at the start of the round, and, after the
second stop, a repair without buffering with the net's 12 cells kept as they
are.

The ECO stage on commit 24c713b ran in the build folder for both revisions,
from their final databases of the routed layout. Base-17's rounds: 73 cells
and 188 nets touched in round 1 (878 s), 6 cells and 15 nets in round 2 (369
s), 6 slew failures in the check of round 3 (base-17 on bf3fc13 had been clean
there). Short-11's round 1 split the same clock net, touched 138 cells and 307
nets (1,205 s), and the check of round 2 found 1 setup, 4 hold and 5 slew
failures. Both stage runs were then stopped in their round 3 and round 2 by a
kill aimed at a test run that had been started in the same process group. They
went on with ``make eco-continue`` from the last written round (base from round
3, short from round 2) on the same commit, followed by ``make signoff-checks``.

Results of the ECO of commit 24c713b, continued (stage times of the
continuation: final 104 s and views 47 s for base, 107 s and 50 s for short):

.. list-table::
   :header-rows: 1

   * - Round
     - base-17: check, repair
     - short-11: check, repair
   * - 1
     - 5 setup, 1 hold, 14 slew, 2 capacitance; 73 cells, 188 nets touched,
       189 routed again; 878 s
     - 17 setup, 55 slew, 1 capacitance, 4 clock pins; the clock split, 138
       cells and 1 net with other pins, 307 nets; 1,205 s
   * - 2
     - 2 slew; 6 cells, 15 nets; 369 s
     - 1 setup, 4 hold, 5 slew; 23 cells, 52 nets; 593 s (continued)
   * - 3
     - 6 slew; 1 cell, 2 nets; 343 s (continued)
     - 16 slew, 2 capacitance; 2 cells, 3 nets; 336 s
   * - 4
     - clean, 56 s
     - clean, 60 s

``make signoff-checks`` on each final database (no ``--record``):

- Base-17: SIGNOFF PASS pce-base, 31 checks, ``rebuilt`` on the views of
  commit 52669a0 among them; setup +0.20099 ns, hold +0.051194 ns, power
  75.572 mW. Clock report, ``core_clk`` at the slow corner: insertion 4.117 to
  5.120 ns, mean 4.525 ns, skew 1.003 ns, SRAM clock pins 4.238 to 4.492 ns;
  ``axi_clk`` skew 0.052 ns.
- Short-11: SIGNOFF FAIL, 31 checks passed, ``electrical`` among them; setup
  +0.10268 ns, hold +0.04988 ns, power 75.428 mW, 32,533 synthesized cells.
  Failed: ``clocks``, port skew of ``core_clk`` at the slow corner 0.52965 ns
  against 0.5 ns (``state_read_data[29]_reg/CLK`` at 5.223 ns against a mean of
  4.694 ns, 2 of 111 port registers over), and ``rebuilt`` (the committed
  short views were short-3's; 15 slow and 14 fast Liberty entries differ).
  Short-10 had passed the port skew check. That register hangs on leaf
  ``leaf_276`` behind a ``clkdlybuf4s50_1`` of the leaf balance, unchanged by
  the ECO; the flow's extraction reads its clock at 5.445 ns before the ECO and
  5.478 ns after it. Clock report, ``core_clk`` at the slow corner: insertion
  4.304 to 5.257 ns, mean 4.691 ns, skew 0.953 ns, SRAM clock pins 4.495 to
  4.982 ns (short-10: 1.415 ns and 4.762 ns); ``axi_clk`` skew 0.027 ns.

Short-11's views are committed in ``views/short`` after this run, so that they
match the flow of main; base-17's equal the committed base views under the
comparison of ``rebuilt``.

Not done: the short revision's port skew (0.530 ns against 0.5 ns) is not
repaired, and its cause in the ECO is not traced; no ``make signoff`` of either
revision from an empty build folder on one commit has run with this ECO, so no
release run and no ``signoff run --release`` for 1.1; the resizer's stops on
RSZ-0074 at one net (``net7535`` in short-11's copy) are not understood, and
neither a global route at the start of the round nor a repair without
buffering with the net's cells kept avoided them.

Runs base-18 and short-12 (commit bd345ac)
------------------------------------------

Cause of short-11's port skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds the clock arrival of each port register, a register that
captures a data or scan input or launches a data or scan output, within
0.5 ns of its clock's mean arrival at every corner. Read with the measure that
the SDC's port budgets use (the arrival midway between early and late, from
sign-off's ``sdc.tcl``, which the SDC sources) on short-11's final databases with the
flow's extraction at the slow corner, for 111 port registers of ``core_clk``,
as many as sign-off counts (the registers in the fan-out of the data and scan
inputs and in the fan-in of the outputs):

.. list-table::
   :header-rows: 1

   * - Database
     - ``core_clk`` mean
     - ``state_read_data[29]_reg/CLK``
     - Port registers over 0.45 ns
   * - before the ECO (routed)
     - 4.754 ns
     - 5.186 ns, +0.432 ns
     - 0
   * - after the ECO of commit 24c713b
     - 4.691 ns
     - 5.217 ns, +0.526 ns
     - 10 (the largest +0.526 and +0.513 ns)

Sign-off read the same register at 5.223 ns against a mean of 4.694 ns. The
figures of 5.445 and 5.478 ns given above for that register were not read with
this measure and do not compare with sign-off's. The ECO moved the mean 63 ps
earlier, and the latest port registers 31 ps later. The only change that the
ECO of commit 24c713b makes to the clock tree is its clock slew repair, which in round 1 put a
second ``clkbuf_16`` on the root net of the orderer's bank 0 head clock
subtree; the repairs of timing and design leave clock nets alone. The ten
registers over 0.45 ns sit on seven leaves in the crowded centre (x = 1,600 to
2,100 um, y = 460 to 510 um), each behind a ``clkdlybuf4s50_1``, the slowest
clock delay cell of the leaf balance, which the clock tree stage chose on
placement estimates; their arrivals at the delay cell's input are 4.06 to 4.09
ns, and the delay cell, the leaf buffer and the routed leaf net take the other
1.1 ns. Short-10's ECO left the port registers within 0.5 ns of its mean.

Change (commit bd345ac): each ECO round's check also counts, in the functional
mode, the port registers of each clock more than ``ECO_PORT_SKEW`` (0.45 ns)
from its mean arrival at either corner. The repair gives the delay cell ahead
of such a register's leaf buffer another cell of ``LEAF_DELAY_CELLS``: each
cell is tried in turn, timed on the round's parasitics, and of the cells that
bring every port register of that leaf within 0.40 ns, the one that moves the
leaf least is kept. The check and the repair run after the clock slew repair,
so that they see its move of the mean, and before setup and hold repair,
which time the moved leaves. On short-11's final database after the ECO, the
check counted 10 port registers over 0.45 ns, the repair moved seven leaves
from ``clkdlybuf4s50_1`` to ``clkdlybuf4s25_1`` (0.33 ns earlier each), and
none was left over 0.40 ns, with no setup or hold failure on the same
parasitics; on short-11's final database before the ECO the check counts none
(0.432 ns at most).

Runs on commit bd345ac
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` on commit bd345ac in base-17's and short-11's build folder,
after removing each revision's ``8_eco.odb``: every stage up to the routed
database was up to date, the final stage wrote ``9_final`` from the routed
database again, and the ECO ran every round from it (base at eight threads,
short at six, side by side).

.. list-table::
   :header-rows: 1

   * - Round
     - base-18: check, repair
     - short-12: check, repair
   * - 1
     - 5 setup, 1 hold, 14 slew, 2 capacitance; 73 cells, 188 nets; 884 s
     - 17 setup, 55 slew, 1 capacitance, 4 clock pins; the clock split, then 6
       port registers over 0.45 ns and 3 leaf cells changed; 141 cells and 1
       net with other pins, 313 nets; 1,561 s
   * - 2
     - 6 cells, 15 nets; 379 s
     - 1 setup, 5 hold, 5 slew, 4 port registers; 4 leaf cells changed; 25
       cells, 56 nets; 607 s
   * - 3
     - 1 cell, 2 nets; 364 s
     - 16 slew, 2 capacitance; 3 cells, 5 nets; 346 s
   * - 4
     - clean, 63 s
     - clean, 66 s

Base-18 found no port register over 0.45 ns in any round, and its rounds are
base-17's. ``make signoff-checks`` (no ``--record``):

- Base-18: SIGNOFF PASS pce-base, 31 checks; setup +0.20099 ns, hold +0.051194
  ns, power 75.572 mW, port skew 0.306 ns, the figures of base-17.
- Short-12: 32 checks passed, ``clocks`` among them: port skew of ``core_clk``
  0.376 ns (``u_orderer.pending[67]_reg``), 0 of 111 port registers over;
  setup +0.10469 ns, hold +0.048519 ns, power 75.421 mW. ``rebuilt`` failed
  against short-11's committed views (62 slow and 44 fast Liberty entries
  differ, the input constraints of ``trg_ready`` among them, since the moved
  leaves clock port registers). Clock report, ``core_clk`` at the slow corner:
  insertion 4.304 to 5.257 ns, mean 4.687 ns, skew 0.953 ns, SRAM clock pins
  4.494 to 4.980 ns.

Short-12's views were committed (commit 47531f8), and ``signoff run --only
rebuilt`` on short-12's build then passed, 5 of 5 items.

Release runs base-19 and short-13 (commit 47531f8)
--------------------------------------------------

Both ran ``make signoff ... SIGNOFF_FLAGS=--record`` from an empty build folder
in a fresh checkout of commit 47531f8, uninterrupted, with no step run by
hand: base at eight threads from 01:02, short at six threads from 01:05, once
the base revision's placement stage had started (the short revision reuses the
base stages up to global placement and its kept-pin check reads the base
revision's final database, which was written by then). Each was followed by
``signoff run signoff/pce.toml -D revision=REVISION --release`` into a folder
of its own.

Stage times (seconds) and peak memory:

.. list-table::
   :header-rows: 1

   * - Stage
     - base-19 (eight threads)
     - short-13 (six threads)
   * - synth
     - 27 s
     - the base synthesis
   * - floorplan, pdn
     - 2 s, 5 s
     - 2 s, 7 s
   * - gpl, place
     - 131 s, 57 s
     - 103 s, 44 s
   * - cts
     - 228 s, 1.2 GB
     - 207 s, 1.2 GB
   * - grt
     - 266 s, 1.7 GB
     - 515 s, 1.7 GB
   * - route
     - 2,285 s, 5.2 GB
     - 2,629 s, 4.9 GB
   * - final (before the ECO)
     - 109 s
     - 108 s
   * - eco (rounds and their extraction)
     - 1,933 s, 7.3 GB: rounds 867, 366, 350 and 61 s
     - 2,813 s, 6.6 GB: rounds 1,508, 605, 343 and 63 s
   * - final (after the ECO), views
     - 104 s, 48 s
     - 108 s, 51 s
   * - sign-off run
     - 965 s (drc last)
     - 988 s (drc last)
   * - ``make signoff`` in all
     - 1 h 50 min (01:02 to 02:52)
     - 2 h 8 min (01:05 to 03:13)

The ECO rounds, in the order check, repair:

.. list-table::
   :header-rows: 1

   * - Round
     - base-19
     - short-13
   * - 1
     - 5 setup, 1 hold, 14 slew, 2 capacitance; 73 cells, 188 nets
     - 17 setup, 55 slew, 1 capacitance, 4 clock pins; the clock split, then 6
       port registers over 0.45 ns and 3 leaf cells changed; 141 cells and 1
       net with other pins, 313 nets
   * - 2
     - 2 slew; 6 cells, 15 nets
     - 1 setup, 5 hold, 5 slew, 4 port registers; 4 leaf cells changed; 25
       cells, 56 nets
   * - 3
     - 6 slew; 1 cell, 2 nets
     - 16 slew, 2 capacitance; 3 cells, 5 nets
   * - 4
     - clean
     - clean

Every round routed again only the nets that it touched (none untouched). The
runs repeat base-18 and short-12 round for round and figure for figure.

Results:

- Base-19: SIGNOFF PASS pce-base, 30 checks and ``record`` not applicable
  under ``--record``; ``signoff run --release``: SIGNOFF PASS, 31 checks.
  Setup +0.200993 ns, hold +0.051194 ns, power 75.572 mW, 20.23 mW of it in
  the clock network; port skew 0.306 ns; utilization 44.09% (cells and taps
  555,400 um2, macros 1,425,753 um2).
- Short-13: SIGNOFF PASS pce-short, 32 checks, ``frozen`` and ``equiv``
  among them, ``record`` not applicable under ``--record``; ``signoff run
  --release``: SIGNOFF PASS, 33 checks. Setup +0.10469 ns, hold +0.048519 ns, power
  75.421 mW, 20.03 mW of it in the clock network; port skew 0.376 ns;
  utilization 45.83% (cells and taps 565,437 um2). The kept-pin check passed
  against base-19's final database (215 signal pins and the keep-out), and the
  frozen netlist matched its digest in both runs.

Views built by ``make views`` in the release runs; the LEF, Liberty and SDC
views equal the committed ones under ``rebuilt`` in both sign-offs. The GDS and
SPEF files carry the time they were written, so their sums differ from run to
run:

.. list-table::
   :header-rows: 1

   * - File
     - base-19: bytes, SHA-256
     - short-13: bytes, SHA-256
   * - ``9_final.gds``
     - 120,685,462, ``86f1c8336ff8a0a779cd8f0b07a93d22cc45cc77c4a9c365001a7733746398a7``
     - 120,441,732, ``2f1dce1c7f69f04235cd0e8a8cc107baaab80340d25c49b6db08a21eb36f293a``
   * - ``views/pce.slow.spef``
     - 73,314,244, ``f7bb19478525450a5263619e14360229d50eac0e0d813de2d95ac9762a7212b2``
     - 75,508,369, ``9d2f225370c1196008a7e66507b10098e5044c330c698f7b0d711b29898db476``
   * - ``views/pce.fast.spef``
     - 71,741,112, ``861a2abafafa710c1beb45b13038d50e5803cf632916543b539649e4f300c057``
     - 73,707,352, ``4ca30684e13c78a64cc0e1454a261f2c407140b89934e7d0b0d1b28923a1e3e7``

Release 1.0 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 keeps release 1.0's clock tree; the differences come from the ECO.
``core_clk`` figures at the slow corner from ``make clock-report`` on the
extracted final layout, cells from ``scripts/cell_roles.py``, clock cells and
wire from ``scripts/clock_wires.py``, the rest from the sign-off runs
(release 1.0: runs base-11 and short-3, run record Release runs of both
revisions).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - base-11 (1.0)
     - base-19 (1.1)
     - short-3 (1.0)
     - short-13 (1.1)
   * - skew over registers
     - at most 0.40 ns
     - 1.000 ns
     - 1.003 ns
     - 1.412 ns
     - 0.953 ns
   * - SRAM clock pins
     - within the skew
     - 4.240 to 4.495 ns
     - 4.238 to 4.492 ns
     - 4.493 to 4.991 ns
     - 4.494 to 4.980 ns
   * - insertion, mean
     - below 1.0's
     - 4.118 to 5.119 ns, 4.524 ns
     - 4.117 to 5.120 ns, 4.525 ns
     - 4.317 to 5.729 ns, 4.760 ns
     - 4.304 to 5.257 ns, 4.687 ns
   * - port registers from the mean (sign-off)
     - 0.5 ns
     - 0.304 ns
     - 0.306 ns
     - 0.456 ns
     - 0.376 ns
   * - clock tree cells
     -
     - 4,425
     - 4,425
     - 4,502
     - 4,503
   * - clock wire, met1 / met2 / met3 / met4
     -
     - 79.9 / 64.2 / 122.5 / 52.8 mm
     - 79.9 / 64.1 / 122.5 / 52.8 mm
     - 80.1 / 65.3 / 127.9 / 58.8 mm
     - 80.0 / 65.2 / 127.4 / 58.1 mm
   * - clock power on the workload
     - below 20.2 mW (aim 16)
     - 20.2 mW
     - 20.23 mW
     - 20.0 mW
     - 20.03 mW
   * - power on the workload
     - not higher
     - 75.5719 mW
     - 75.5721 mW
     - 75.4341 mW
     - 75.4207 mW
   * - setup, hold (sign-off)
     - +0.10 ns, 0
     - +0.194, +0.051 ns
     - +0.201, +0.051 ns
     - +0.009, +0.052 ns
     - +0.105, +0.049 ns
   * - hold buffers
     -
     - 95
     - 96
     - 244
     - 256
   * - cells without taps and diodes
     -
     - 38,497
     - 38,498
     - 39,326
     - 39,338
   * - utilization, final
     - not higher
     - 44.08%
     - 44.09%
     - 45.83%
     - 45.83%

The short revision gains 96 ps of setup, 0.46 ns of skew, 73 ps of mean
insertion and 80 ps of port skew, from the ECO's split of the slow clock net
and the moved leaves. The base revision is release 1.0's layout but for its
ECO, and its figures are within a few picoseconds of base-11's. Missed against
the job's bars: the skew target (0.40 ns) in both revisions; the base
revision's mean insertion (4.525 ns against below 4.52 ns); the base
revision's clock power (20.23 mW against below 20.2 mW); the short revision's
clock power is below the 20.2 mW that the target names (20.03 mW) but not
below short-3's 20.0 mW, as that was recorded to one decimal, and misses the
aim of 16 mW, as the base revision's does; and "no higher power or utilization", by 0.2 uW of power and
18 um2 of cell area in the base revision (44.09% against 44.08%) and 109 um2
of cell area in the short revision (45.83% in both), the cells that 1.1's ECO
adds. Short-13's hold slack is 3 ps below short-3's, within the 20 ps allowed.

Size check on the limits of 34,000 planned cells (run size-1)
---------------------------------------------------------------

The limits plan 34,000 cells, so the sign-off ``size`` check holds the
synthesized netlist to at most 51,000 cells, buffers and ties aside. Run size-1
built the base synthesis and the short revision's frozen netlist (which matched
its digest) with ``make floorplan REVISION=short`` in an empty build folder on
commit 968c157, the RTL and flow of release 1.1, and ran ``signoff run
signoff/pce.toml --only size,lock`` for each revision into a folder of its own:

.. code-block:: text

   pce-base   PASS  lock   3 of 3 items passed
              PASS  size   cells: 29223 cells (at most 51000), buffers and ties aside; 34000 planned
              figures: synth_cells=32287 logic_cells=29223 registers=6606
   pce-short  PASS  lock   3 of 3 items passed
              PASS  size   cells: 29223 cells (at most 51000), buffers and ties aside; 34000 planned
              figures: synth_cells=32533 logic_cells=29223 registers=6606

The limits differ from those of base-19 and short-13 only in the planned cells,
which the sign-off command reads only for the size ratio; the other checks were
not run again.
