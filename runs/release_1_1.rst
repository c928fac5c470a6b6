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
