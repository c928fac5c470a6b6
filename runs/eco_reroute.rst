ECO rounds without the gcell edge cut
=====================================

Each ECO round routed again, besides the nets that it touched, every untouched
net that ends on one of its own pins at a gcell edge: 435 nets on base-8's
database, about 400 in every round of the release runs. The cut was the answer
to DRT-1231, which stopped the first ECO of base-7. The stage now routes again
only the nets that it touched, and removes the wires of a net that DRT-1231
names when the router stops on it.

The rounds below ran by hand as ``flow/eco.sh`` runs them, at four threads, on
a copy of a routed database of the base revision built by ``make final`` at
eight threads in another build folder, whose check found the same failures as
base-11's first round. ``final.tcl`` wrote and extracted each round's result,
and the next round's check timed it. The machine ran other flows at the same
time (load 11 to 19 on 15 cores), so elapsed times carry some noise, and the
CPU times of the rounds stand beside them.

Cause
-----

The route stage's router works in boxes of gcells and writes a wire as it left
it, in pieces that meet where two boxes met. The ECO's router reads the
pieces back as they are. A worker box whose edge runs through such a joint
takes the piece inside it, when it starts on one of the net's own pins, as
reaching that pin in the box, and stops with DRT-1231 when none of the pin's
access points lies in the box (``initNet_term`` of the router's worker).

On this database the round met one such pin. Net ``reset_tree_0_139_net0``
runs on met1 at y = 809.71 um over the met1 port of ``RESET_B`` of
``u_status.g_group[36].g_used.g_point[2].g_flops.value[1]_reg``, in two pieces
that meet at x = 1642.2 um, gcell edge 238 (7 x 34). The second piece starts
there with no extension, while the pin's access is at x = 1641.97 um, in the
box to the west. The first pass stopped on it in its first batches:

.. code-block:: text

   [ERROR DRT-1231] Pin u_status.g_group\[36\].g_used.g_point\[2\].g_flops.value\[1\]_reg/RESET_B does not have access point

The old cut removed the wires of 449 nets on this database. With all of them
kept, this net alone stopped the router.

Change
------

``flow/eco.tcl`` no longer searches for edge ends. It runs each
``detailed_route`` of the round through ``route_eco``: when the router stops
with DRT-1231, the stage removes the wires of the nets of the pins that the
error names and routes again with ``-no_pin_access``, since no cell has moved
since the stopped attempt's pin access. It stops after ten attempts, or when
DRT-1231 names only nets that have no wires left to remove. Each round reports
the time of its steps, and ``flow/eco.sh`` the time of each round and of each
final step.

A first version of the change ran pin access again in the retry. It wrote the
same DEF, byte for byte, and the same timing report as the retry with
``-no_pin_access``, and took 184 s longer for the second pin access.

Round 1 on ``9_final``
----------------------

Both scripts found 5 setup, 1 hold, 14 slew, 2 capacitance failures and 14
antenna nets, buffered 18 SRAM inputs and added, resized or moved 73 cells on
188 nets. The first route left 8 antenna nets before the change and 7 after,
and one round of 25 diodes mended them in both.

.. list-table::
   :header-rows: 1

   * - Step (s)
     - Before
     - After
   * - load and check
     - 73
     - 70
   * - SRAM buffers, repair, legalization
     - 24
     - 21
   * - gcell edge search
     - 10
     - none
   * - incremental global route
     - 2
     - 2
   * - ``detailed_route``
     - 719: pin access 185, track assignment 13, 9 passes in 515
       (4,689 violations after the first)
     - 474: pin access 169, track assignment 12, stop on DRT-1231 in the first
       pass; again without pin access: track assignment 11, 6 passes in 255
       (3,173 violations after the first)
   * - antenna repair and route
     - 400
     - 412
   * - antenna check, fill, write
     - 42
     - 43
   * - round
     - 1,273 (4,175 s CPU)
     - 1,024 (3,329 s CPU)
   * - write, slow and fast extraction
     - 5, 17, 101
     - 5, 17, 98
   * - nets routed again
     - 637 (188 touched, 449 edge ends)
     - 189 (188 touched, 1 named by DRT-1231)
   * - routing violations, antenna nets
     - 0, 0
     - 0, 0

.. list-table::
   :header-rows: 1

   * - Round 1's result
     - Before
     - After
   * - setup WNS, slow corner (ns)
     - +0.127
     - +0.144
   * - hold WNS, fast corner (ns)
     - +0.054
     - +0.050
   * - round 2's check, both modes
     - 0 setup, 0 hold, 2 slew, 0 capacitance, 0 antenna
     - 0 setup, 0 hold, 2 slew, 0 capacitance, 0 antenna

Hold is 4 ps lower after the change, at the same endpoints
(``u_status.g_group[16].g_used.g_point[3].g_flops.value[2]_reg``, a scan
path), where the capture clock arrives 5 ps later. Both are at or above the
0.05 ns hold margin that repair works to, and neither check finds a hold
failure.

Round 2 on round 1's result
---------------------------

Both scripts ran round 2 on the result of round 1 before the change, which
reads 2 slew failures (``u_timers.u_sram/addr1[6]`` and ``addr1[8]``). Both
buffered the two SRAM pins and added, resized or moved 5 cells on 13 nets.

.. list-table::
   :header-rows: 1

   * - Round 2
     - Before
     - After
   * - load and check, repair (s)
     - 97
     - 91
   * - gcell edge search (s)
     - 8
     - none
   * - ``detailed_route`` (s)
     - 480: pin access 170, track assignment 12, 7 passes in 292
       (1,500 violations after the first)
     - 452: pin access 189, track assignment 13, 7 passes in 244
       (205 violations after the first)
   * - round (s)
     - 630 (2,117 s CPU)
     - 590 (1,996 s CPU)
   * - nets routed again
     - 450 (13 touched, 437 edge ends)
     - 13
   * - routing violations, antenna nets
     - 0, 0
     - 0, 0
   * - setup, hold WNS of the result (ns)
     - +0.195, +0.054
     - +0.194, +0.054
   * - round 3's check
     - nothing to repair
     - 6 slew failures, 1.50 to 1.52 ns at the 1.5 ns limit

The six pins hang on ``net9876``, a 21-pin net that repair made in this round
and that both scripts routed: 1,754 um long before the change, 1,771 um after,
among different neighbours. On this input the old script closed in two rounds
like base-11, and the new one would have needed a third for these six pins.

Round 1's result after the change, continued by ``flow/eco.sh`` from round 2
with the changed scripts, closed in two rounds as well. Round 2 there found the
same 2 slew failures, routed 13 nets again in 455 s, and round 3's check found
nothing to repair.

.. list-table::
   :header-rows: 1

   * - Whole stage from ``9_final`` (s)
     - Before
     - After
   * - round 1, write and extraction
     - 1,273 + 123
     - 1,024 + 120
   * - round 2, write and extraction
     - 630 + 120
     - 455 + 118
   * - round 3's check
     - 75
     - 69
   * - in all
     - 2,221
     - 1,786
   * - nets routed again
     - 1,087
     - 202
   * - setup, hold WNS of the result (ns)
     - +0.195, +0.054
     - +0.209, +0.050

Where the time goes
-------------------

The nets that no longer go cost less than their count suggests. The first pass
of the router runs over the whole die whatever it routes, and the later passes
only where there are violations. Pin access runs again for every cell at each
``detailed_route`` of a round, 170 to 190 s each, twice in a round that repairs
antennas. With the load and check at about 75 s, about 400 s of each round
does not depend on how many nets it routes.

Checks
------

``route_eco`` was run with a stand-in for ``detailed_route`` on a copy of the
power grid database, with a wire made on the net of ``axi_addr\[10\]_reg/D``.
A router that stops once on that pin left the net without its wire and was
called again with ``-no_pin_access``. A router that stops on the same pin
again, now that its net has no wire, stopped the stage with
``eco: detailed_route stopped with DRT-1231 on pins whose nets have no wires to
remove``. A router that wires the net again and stops on it every time stopped
the stage after ten attempts, and another error (DRT-0047) came through
unchanged.

Not run
-------

No full ``make eco`` ran with the change, nor any round of the short revision.
DRT-1231 in a later pass of the router, or in the route after antenna repair,
was not met on this database.

On run base-13
--------------

The change was merged with the clock tree work (commit 9cf755d) and ran the
ECO of run base-13, whose first round also balances the clock leaves on the
extracted parasitics and so touched 1,679 nets. The router stopped with
DRT-1231 in its first pass, on a pin of a net that the round had not touched.
The stage removed that net's wires and routed again with ``-no_pin_access``,
and the retry did not converge:

.. code-block:: text

   [ERROR DRT-1231] Pin u_intake.second_flags\[105\]_reg/RESET_B does not have access point
   eco: reset_tree_0_18_net0 routed again, its pin u_intake.second_flags\[105\]_reg/RESET_B has no access point in a worker box
   [INFO DRT-0199]   Number of violations = 5615.
   eco: 1780 routing violations and 0 antenna nets after the ECO

The retry went from 5,615 violations after its first pass to 1,780 after its
fifth and stayed there for all 64 passes. The same round with the cut, run
again on the same database, routed 2,113 nets and went from 5,099 violations
to none in nine passes. Why the retry stalls was not traced; pin access that
the retry skipped for the cells that the round added, and wires that the
stopped attempt left, are the likely places to look. The change was reverted (commit 06e7e0b), and base-13's
ECO ran again with the cut of the edge-ending nets. A retry that removes the
stopped attempt's wires, or runs pin access again, is still to be tried.

Retry with pin access, and the fallback (commit 07bfee9)
--------------------------------------------------------

The change came back to main in a form that keeps release 1.0's way as its
fallback. ``flow/eco_route.tcl`` holds the round's routing:

- The round removes the wires of the nets that it touched only, and routes.
- When the router stops with DRT-1231, the wires of the nets whose pins it names
  are removed, and the router runs again with its pin access, at most ten times.
  The retry that stalled on base-13 had kept the stopped attempt's access
  (``-no_pin_access``); a retry with pin access costs one more pin access, 170 to
  190 s on base-11's database, and on that database wrote the same DEF as the
  retry without it (above).
- When the route still stops, or leaves routing violations after its passes and
  antenna repair, the round removes the wires of every untouched net that ends
  on its own pin at a gcell edge, as the stage did up to release 1.0, and routes
  once more. Only violations after that fail the round.

``make eco-route-test`` runs the routing procedures with stand-ins for the
router and the antenna commands on a routed database (base-11's
``8_route.odb`` from the build folder of the clean-checkout repeat of release
1.0, at one thread, 22 s): a clean route, a stop on DRT-1231 and its retry, a
second stop whose net has no wires left (the fallback then removed the wires of
451 untouched nets), violations after the first route (fallback), violations
after the fallback (left to the caller, which fails the round), and another
router error (passed on). It fails, as it must, on a copy of the script whose
first route passes violations on without the fallback (``eco_route_test:
fallback_after_violations fails``).

A first round of the script with the real router ran on a copy of base-11's
routed database, at four threads on a loaded machine: it routed 189 nets again,
one of them after a DRT-1231 stop and its retry with pin access, and left 0
routing violations and 0 antenna nets, in 1,542 s. The full runs of both
revisions with it, base-15 and short-9 on commit 07bfee9 and the runs after
them, are in the run record Release 1.1 runs. The build folder of that first
round was lost with the machine, and no excerpt of its log is kept.
