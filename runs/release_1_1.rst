Release 1.1 runs
================

Release 1.1 keeps release 1.0's clock tree (run record Clock tree for release
1.1 holds the attempts at a new one and why it was not adopted) and changes
the ECO stage: each round routes again only the nets that it touched, with a
retry and a fallback for DRT-1231 (run record ECO rounds without the gcell edge
cut), and setup repair goes on past a stop of the resizer on RSZ-0074. This
record holds the full runs of both revisions with that stage.

All runs below are ``make signoff`` from an empty build folder, the base
revision at eight threads and the short revision at six beside it in the same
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

Not done: the slew of the two clock buffer inputs is not repaired (the ECO's
repair leaves clock nets to the clock tree stage; sizing the net's driver in
the ECO, or a lower clock slew target in the tree stage, are the candidates,
not tried); no release run from an empty build folder on one commit has run
for either revision.
