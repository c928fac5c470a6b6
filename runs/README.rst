Run records
===========

The table lists every flow run on the ``pce`` RTL, newest last. Setup figures are the worst slack of
``core_clk`` at the slow corner (``ss_100C_1v60``, SRAMs on their typical view with a 10% derate) in
``func`` mode, with ideal clocks until the clock tree is built. Hold is the worst slack at the fast corner
(``ff_n40C_1v95``). Overflow is the global placement density overflow at its last iteration, or the
global route overflow once a run reaches ``7_grt``. The DRC count is the detailed router's violations.
Utilization counts cells, taps and macros over the core less the keep-out. From base-5 on, the figures
are those of the last stage reached, with the port budgets counted from the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Utilization
     - Record
   * - base-1
     - base
     - ``5_place``
     - +1.431
     - 0.000
     - +0.046
     - 0.10
     - not routed
     - 44.53%
     - :doc:`base_outline`, :doc:`base_slew_limit`
   * - base-2
     - base
     - ``5_place``
     - +1.242
     - 0.000
     - +0.078
     - 0.0985
     - not routed
     - 42.47%
     - :doc:`base_slew_limit`, :doc:`ci_checks`
   * - base-3
     - base
     - ``5_place``
     - +0.496
     - 0.000
     - +0.077
     - 0.0997
     - not routed
     - 42.51%
     - :doc:`base_place`
   * - base-4
     - base
     - ``5_place``
     - +0.532
     - 0.000
     - +0.084
     - 0.0997
     - not routed
     - 42.59%
     - :doc:`base_place`
   * - base-5
     - base
     - ``5_place``
     - -0.005
     - -0.005
     - +0.074
     - not recorded
     - not routed
     - 42.41%
     - :doc:`base_area_mapping`
   * - base-6
     - base
     - ``7_grt``
     - +0.053
     - 0.000
     - +0.055
     - 0
     - not routed
     - 43.41%
     - :doc:`base_clock_tree`, :doc:`base_global_route`
   * - base-7
     - base
     - ``9_final``
     - -0.388
     - -0.388
     - +0.041
     - 0
     - 0
     - 43.20%
     - :doc:`base_global_route`, :doc:`base_route`
   * - base-8
     - base
     - ``9_final`` after the ECO
     - +0.074
     - 0.000
     - +0.043
     - 0
     - 0
     - 43.54%
     - :doc:`base_signoff`
   * - base-9
     - base
     - ``9_final`` after the ECO
     - +0.155
     - 0.000
     - +0.054
     - 0
     - 0
     - 44.08%
     - :doc:`base_closure`
   * - short-1
     - short
     - ``9_final`` before the ECO; the ECO stopped
     - -3.253
     - -9.937
     - +0.002
     - 0
     - 0
     - 43.53% at the floorplan
     - :doc:`short_first`
   * - base-10
     - base
     - ``9_final`` after the ECO; sign-off stopped by a machine stop
     - +0.195
     - 0.000
     - +0.054
     - 0
     - 0
     - not recorded
     - :doc:`release`
   * - short-2
     - short
     - ECO round 2; stopped by a machine stop
     - -1.474
     - not recorded
     - +0.001
     - 0
     - 0
     - not recorded
     - :doc:`release`
   * - base-11
     - base
     - ``9_final`` after the ECO, signed off
     - +0.195
     - 0.000
     - +0.054
     - 0
     - 0
     - 44.08%
     - :doc:`release`
   * - short-3
     - short
     - ``9_final`` after the ECO, continued from round 3, signed off
     - +0.014
     - 0.000
     - +0.051
     - 0
     - 0
     - 45.83%
     - :doc:`release`
   * - C1 (trial)
     - base
     - ``6_cts`` on base-11's placement
     - +0.155
     - 0.000
     - +0.051
     - not routed
     - not routed
     - not recorded
     - :doc:`clock_tree`
   * - C2 (trial)
     - base
     - ``6_cts``; the global route stage stopped (EST-0104)
     - +1.018
     - 0.000
     - +0.050
     - not routed
     - not routed
     - not recorded
     - :doc:`clock_tree`
   * - C3 (trial)
     - base
     - ``6_cts``; the global route stage stopped (EST-0104)
     - +0.984
     - 0.000
     - +0.050
     - not routed
     - not routed
     - not recorded
     - :doc:`clock_tree`
   * - base-12
     - base
     - sign-off, stopped by hand before DRC and LVS; clocks (slew) and rebuilt failed
     - +0.140
     - 0.000
     - +0.052
     - 0
     - 0
     - not recorded
     - :doc:`clock_tree`
   * - short-4
     - short
     - ECO, stopped by hand
     - -0.552 before the ECO
     - -8.775
     - +0.036
     - 0
     - 0
     - not recorded
     - :doc:`clock_tree`
   * - base-13
     - base
     - sign-off: 29 checks passed, rebuilt and record failed
     - +0.164
     - 0.000
     - +0.055
     - 0
     - 0
     - not recorded
     - :doc:`clock_tree`
   * - base-14
     - base
     - sign-off: 29 checks passed, rebuilt and record failed
     - +0.158
     - 0.000
     - +0.053
     - 0
     - 0
     - 42.87% (sign-off figure)
     - :doc:`clock_tree`
   * - short-5
     - short
     - ``7_grt``, stopped by GRT-0232
     - not reached
     -
     -
     - not recorded
     - not routed
     - not recorded
     - :doc:`clock_tree`
   * - short-6
     - short
     - ``7_grt``, stopped by GRT-0232
     - not reached
     -
     -
     - not recorded
     - not routed
     - not recorded
     - :doc:`clock_tree`
   * - short-7 (trial)
     - short
     - ``7_grt``, stopped by GRT-0232
     - not reached
     -
     -
     - not recorded
     - not routed
     - not recorded
     - :doc:`clock_tree`
   * - short-8 (trial)
     - short
     - ``7_grt``, a crash in ``detailed_placement``
     - not reached
     -
     -
     - not recorded
     - not routed
     - not recorded
     - :doc:`clock_tree`
   * - base-15
     - base
     - sign-off: 29 checks passed, rebuilt failed
     - +0.209
     - not recorded
     - +0.051
     - not recorded
     - 0
     - not recorded
     - :doc:`release_1_1`
   * - short-9
     - short
     - ECO, stopped by a setup failure after three rounds
     - -0.126
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - :doc:`release_1_1`
   * - base-16
     - base
     - sign-off: SIGNOFF PASS, 30 checks (after the views commit)
     - +0.209
     - not recorded
     - +0.051
     - not recorded
     - 0
     - not recorded
     - :doc:`release_1_1`
   * - short-10
     - short
     - sign-off: 30 checks passed, electrical and rebuilt failed
     - +0.090
     - not recorded
     - +0.050
     - not recorded
     - 0
     - not recorded
     - :doc:`release_1_1`
   * - base-17
     - base
     - sign-off: SIGNOFF PASS, 31 checks (ECO of commit 24c713b, continued from round 3)
     - +0.201
     - not recorded
     - +0.051
     - not recorded
     - 0
     - not recorded
     - :doc:`release_1_1`
   * - short-11
     - short
     - sign-off: 31 checks passed, clocks (port skew) and rebuilt failed (ECO of commit 24c713b, continued from round 2)
     - +0.103
     - not recorded
     - +0.050
     - not recorded
     - 0
     - not recorded
     - :doc:`release_1_1`
   * - base-18
     - base
     - sign-off: SIGNOFF PASS, 31 checks (base-17's stages, ECO of commit bd345ac from the routed database)
     - +0.201
     - not recorded
     - +0.051
     - not recorded
     - 0
     - not recorded
     - :doc:`release_1_1`
   * - short-12
     - short
     - sign-off: 32 checks passed, rebuilt failed before its views were committed (short-11's stages, ECO of commit bd345ac from the routed database)
     - +0.105
     - not recorded
     - +0.049
     - not recorded
     - 0
     - not recorded
     - :doc:`release_1_1`
   * - base-19
     - base
     - sign-off: SIGNOFF PASS, 30 checks with ``--record``, ``--release`` PASS with 31 (release 1.1, commit 47531f8, from an empty build folder)
     - +0.201
     - not recorded
     - +0.051
     - not recorded
     - 0
     - 44.09%
     - :doc:`release_1_1`
   * - short-13
     - short
     - sign-off: SIGNOFF PASS, 32 checks with ``--record``, ``--release`` PASS with 33 (release 1.1, commit 47531f8, from an empty build folder)
     - +0.105
     - not recorded
     - +0.049
     - not recorded
     - 0
     - 45.83%
     - :doc:`release_1_1`

Stage times and peak memory, four threads:

.. list-table::
   :header-rows: 1

   * - Run
     - ``synth``
     - ``floorplan``
     - ``pdn``
     - ``gpl``
     - ``place``
   * - base-1
     - 97 s, 0.44 GB
     - 11 s, 0.33 GB
     - 17 s, 0.38 GB
     - 914 s, 0.82 GB
     - 196 s, 0.84 GB
   * - base-2
     - 87 s, 0.43 GB
     - 10 s, 0.33 GB
     - 16 s, 0.38 GB
     - 584 s, 0.73 GB
     - 143 s, 0.87 GB
   * - base-3
     - 78 s, 0.43 GB
     - 12 s, 0.32 GB
     - 15 s, 0.38 GB
     - 599 s, 0.79 GB
     - 136 s, 0.90 GB
   * - base-4
     - (base-3)
     - (base-3)
     - (base-3)
     - (base-3)
     - 169 s, 0.90 GB
   * - base-5 (six threads)
     - 72 s, 0.26 GB
     - 7 s, 0.27 GB
     - 18 s, 0.34 GB
     - 367 s, 0.64 GB
     - 144 s, 0.77 GB
   * - base-6 (eight threads)
     - (base-5)
     - (base-5)
     - (base-5)
     - 400 s, 0.64 GB
     - 112 s, 0.77 GB
   * - base-8 (eight threads)
     - 61 s, 0.27 GB
     - 5 s, 0.28 GB
     - 12 s, 0.34 GB
     - 330 s, 0.65 GB
     - 130 s, 0.69 GB
   * - base-10 (eight threads)
     - 82 s
     - 6 s
     - 16 s
     - 416 s
     - 162 s
   * - base-11 (eight threads)
     - 48 s, 0.27 GB
     - 5 s, 0.28 GB
     - 11 s, 0.34 GB
     - 237 s, 0.65 GB
     - 102 s, 0.97 GB
   * - short-3 (six threads)
     - the base stages
     - 5 s, 0.29 GB
     - 12 s, 0.34 GB
     - 162 s, 0.66 GB
     - 83 s, 0.95 GB

The placed design of base-5 is shown in ``base_place.png``. ``base_final.png``
and ``short_final.png`` showed the final designs of base-11 and short-3 until
release 1.1, and show those of base-19 and short-13 since (below). Base-11 and
short-3 took about a third less time than base-10 and short-2 at the same
thread counts, after the machine had been restarted.

Later stages, eight threads:

.. list-table::
   :header-rows: 1

   * - Run
     - ``cts``
     - ``grt``
     - ``route``
     - ``final``
   * - base-6
     - 531 s, 0.97 GB
     - 1,118 s, 2.03 GB
     - stopped
     -
   * - base-7
     - (base-6)
     - 777 s, 1.60 GB
     - 5,128 s, 4.72 GB
     - 239 s, 1.92 GB
   * - base-8
     - 292 s, 0.93 GB
     - 675 s, 1.63 GB
     - 5,645 s, 5.45 GB
     - 272 s, 1.97 GB, after an ECO of 1,870 s, 6.49 GB
   * - base-9
     - 739 s, 1.18 GB
     - 750 s, 1.71 GB
     - 6,022 s, 4.89 GB
     - 264 s, 2.05 GB; the ECO's first round 2,304 s, 6.91 GB
   * - short-1 (six threads)
     - 611 s, 1.15 GB
     - 1,313 s, 1.74 GB
     - 6,756 s, 4.66 GB
     - 360 s, 2.07 GB
   * - base-10
     - 694 s
     - 725 s
     - 6,005 s, 5.13 GB
     - 219 s; the ECO 3,061 s, 6.9 GB
   * - short-2 (six threads)
     - 571 s
     - 1,427 s
     - 6,500 s
     - 243 s
   * - base-11
     - 452 s, 1.18 GB
     - 524 s, 1.71 GB
     - 4,217 s, 5.18 GB
     - 195 s, 2.05 GB; the ECO 2,418 s, 6.94 GB
   * - short-3 (six threads)
     - 456 s, 1.15 GB
     - 985 s, 1.74 GB
     - 4,709 s, 5.07 GB
     - 186 s, 2.07 GB; the ECO 3,884 s, 6.44 GB to its stop in round 3
   * - base-12
     - 275 s, 1.19 GB
     - 137 s for the balance stage, 295 s, 1.69 GB
     - 2,660 s, 5.40 GB
     - 116 s, 2.02 GB; the ECO 1,595 s, 6.66 GB
   * - short-4 (six threads)
     - 263 s, 1.17 GB
     - 210 s for the balance stage, 515 s
     - 3,160 s, 4.65 GB
     - 135 s, 2.03 GB
   * - base-13
     - 315 s, 1.19 GB
     - 175 s for the balance stage, 380 s, 1.74 GB
     - 2,127 s, 5.29 GB
     - 121 s, 2.05 GB; the ECO 1,272 s, 6.89 GB
   * - base-19
     - 228 s, 1.19 GB
     - 266 s, 1.72 GB
     - 2,285 s, 5.18 GB
     - 109 s, 2.05 GB; the ECO 1,933 s, 7.29 GB
   * - short-13 (six threads)
     - 207 s, 1.15 GB
     - 515 s, 1.74 GB
     - 2,629 s, 4.92 GB
     - 108 s, 2.07 GB; the ECO 2,813 s, 6.65 GB

The final designs of base-19 and short-13 (release 1.1), with their signal wires,
are shown in ``base_final.png`` and ``short_final.png`` (``make image-final``).
