# PCE: OTN protection trigger correlator

`pce` is the protection trigger correlator of an 8-port OTU2 cross-connect. In every
OTU2 frame (1,020 cycles of an 83.67 MHz core clock) it takes defect reports from
512 ODU connection points, adds server fail down the containment tree, runs G.808.1
hold-off and wait-to-restore, resolves 256 ODU SNC protection groups (1+1 and 1:N)
by G.873.1 request priority, and sends the changed requests highest first as
triggers to the APS controller. It is one flat sky130hd block with six kit SRAMs,
built from hand-written SystemVerilog by the project's own OpenROAD Tcl stages under
make, with Python on OpenDB for the floorplan, pins and checks. It comes in two
revisions with the same netlist and pins: `base` (2,800 x 1,750 um) and `short`
(2,800 x 1,697.5 um), for the case where the north neighbour takes 3% of the height.

![Final layout of the base revision with its signal wires (run base-11)](runs/base_final.png)

## Targets and results

The figures come from runs base-11 and short-3, both from an empty build folder with
`make signoff` on commit 9811755, and are described in
the run record Release runs of both revisions. The SRAMs have a typical timing view only, so slack through them,
power and IR drop are estimates. Utilization is the area of cells, taps and macros
over the core less the keep-out, without filler, decap and antenna diodes.

| Target | Specification | Base (base-11) | Short (short-3) |
|---|---|---|---|---|
| Core clock | 11.95 ns at ss 1.60 V 100 C, 5% OCV, 0.36 ns uncertainty | setup WNS +0.194 ns | setup WNS +0.009 ns |
| Hold | slow and fast corners, 50 ps uncertainty | +0.051 ns at the fast corner | +0.052 ns at the fast corner |
| Pass time | at most 1,020 cycles | 790 cycles (bench `workload`) | same netlist |
| Reports per frame | at least 512 | 512 offered back to back in every 1,020-cycle frame, accepted (bench `workload`) | same netlist |
| Cells | about 34,000 (POINTS 320 to 512) | 32,287 synthesized; 38,497 in the final database without taps and antenna diodes | 32,539 in the frozen netlist; 39,326 in the final database |
| Utilization | base 42%, short at most 48% | 41.78% at the floorplan, 44.08% in the final database | 43.53% at the floorplan, 45.83% in the final database |
| Keep-out | 4% of the outline, south-west | 560 x 350 um, 4.0% | the same box, 4.1% |
| Kept pins | west, south and east in place; north order and offsets | reference | 215 pins and the keep-out checked against base-11, pass; fails on a moved pin |
| `core_clk` skew | 0.4 ns aim at the slow corner; port registers within 0.5 ns of their mean | 1.000 ns over all registers; port registers within 0.304 ns | 1.412 ns over all registers; port registers within 0.456 ns |
| Static IR drop | 3% per rail | 0.042% (0.75 mV) on VDD, 0.041% on VSS | 0.042% (0.75 mV) on VDD, 0.041% on VSS |
| Power on the workload | | 75.6 mW at the typical corner, 20.2 mW of it in the clock network | 75.4 mW at the typical corner, 20.0 mW of it in the clock network |
| Routing | met1 to met4, no violation | 0 router violations, 0 antenna nets | 0 router violations, 0 antenna nets |
| DRC and LVS | clean | 0 violations over 236 KLayout rules, LVS clean | 0 violations over 236 KLayout rules, LVS clean |
| Line and branch coverage | sign-off bars: 90% each | 100% and 100% | same RTL |
| Mutants | sign-off bars: 85% of all, 70% in control logic | 28 of 30 (93.3%), 18 of 20 (90%) | same RTL |
| Sign-off | SIGNOFF PASS | PASS, 30 checks | PASS, 32 checks, frozen logic and equivalence to the frozen netlist among them |

## Release 1.0

Release 1.0 holds both revisions, each signed off with `SIGNOFF PASS` and recorded in
`runs/signoff.csv`: the base revision by run base-11 and the short revision by run
short-3. Their stages up to the ECO ran on commit 9811755 from an empty build folder.
Short-3's ECO stopped in its third round on an error of the resizer and was continued
from that round with the fix of commit 1044727 (run record Release runs of both revisions). `signoff run
--release` passed on both, with 31 checks for the base revision and 33 for the short
one. The views of both revisions are built by `make views`, and the LEF, Liberty and
SDC views are committed in `views/` and compared under `[[rebuilt]]` in each
sign-off. The kept-pin check passes on short-3 against base-11 and fails on a moved
pin, as the short revision's sign-off shows by planting that fault.

Open in this release:

- `core_clk` skew misses its aim of 0.4 ns at the slow corner: 1.000 ns in base-11 and
  1.412 ns in short-3 over all registers on the extracted layout. The leaf balance of
  the clock tree stage brings it to 0.336 ns on placement estimates, and the latest
  leaves, those of the status group subtrees, come out later once routed. Three
  attempts are recorded in the run record Closure of the base revision (base-9). The port registers stay within
  0.5 ns of their mean, which sign-off checks.
- The short revision's setup margin is small (+0.014 ns in the flow, +0.009 ns at
  sign-off), at a clock gate enable whose gate takes the clock ahead of the leaf level.
- No uninterrupted `make signoff` ran on the release commit. The commits after 9811755
  change the ECO stage only where the resizer stops, which base-11's rounds never
  reached, add make targets to continue an ECO and to run the checks alone, and add
  records and documents. The ECO stage of commit 1044727, run again by `make eco` on
  base-11's routed database in a separate build folder, wrote the same final DEF,
  netlist and timing report as base-11.
- The final and frozen netlists are built by make and not committed, since the
  requirements commit no netlists; `netlist/` holds the frozen netlist's digest.

## Release 1.1, in progress

Release 1.1 keeps release 1.0's clock tree (next section) and changes the ECO stage
(run records ECO rounds without the gcell edge cut and Release 1.1 runs):

- Each round routes again only the nets that it touched (commit 07bfee9). When the
  router stops with DRT-1231, the wires of the named nets are removed and the route
  runs again with pin access; when that fails or leaves violations, the round falls
  back to release 1.0's way of also routing every untouched net that ends on a pin at
  a gcell edge. `make eco-route-test` runs these steps with a stand-in router.
- When setup repair stops on RSZ-0074, the named net is kept as it is and repair runs
  again, at most three times a round, and the stage allows four rounds of repair
  (commits ba52c47 and ec6db06). An error of any other tool in setup repair fails
  the round.

- Clock pins are held under 1.40 ns of slew in each round's check (`ECO_CLOCK_SLEW`),
  below the cells' 1.5 ns: the driver of a slower clock pin gets the next larger size
  of its cell, or, at the largest size, a second cell of its kind at the middle of its
  slow loads (commit bf3fc13). Every net whose pins changed is routed again (commit
  fd92f52), setup repair swaps no pins (commit 24c713b), and the first round stops
  unless the final database was written from the routed one (commit fa6bde7).

Runs base-16 and short-10 (Release 1.1 runs) built both revisions from an empty
build folder with the ECO of commit ec6db06: base-16 gave SIGNOFF PASS with 30 checks
(setup +0.209 ns, hold +0.051 ns, 75.6 mW) once its views were committed (commit
52669a0), and short-10's sign-off failed `electrical` on two clock buffer inputs of
the orderer's bank 0 head clock subtree at 1.501 and 1.500 ns of slew against 1.5 ns.
The cause: the root net of that subtree, driven by a `clkbuf_16`, is routed 2,479 um
long around the crowded centre, and the flow's extraction reads its four far loads
at 1.47 to 1.48 ns.

Runs base-17 and short-11 (Release 1.1 runs) started from an empty build folder on
commit 23ff0b3 and ran their ECO stage on the later commits in the same folder.
On commit bf3fc13 base-17 gave SIGNOFF PASS with 31 checks and base-16's figures, and
short-11's ECO split the slow clock net in round 1 but failed after four rounds on
two SRAM data paths (-0.497 and -0.373 ns), whose repair by a pin swap the extracted
layout never showed. On commit 24c713b, continued with `make eco-continue` after a
stray kill, base-17's ECO was clean after three rounds and short-11's after three. Base-17's sign-off gives SIGNOFF PASS with 31 checks (setup
+0.201 ns, hold +0.051 ns, 75.6 mW), on the committed base views. Short-11's passes
`electrical` and reaches setup +0.103 ns and hold +0.050 ns, but fails `clocks`: the
port registers of `core_clk` spread 0.530 ns from their mean against 0.5 ns (2 of 111),
where short-10 passed; and `rebuilt`, before its views were committed. The short views
in `views/short` are short-11's since.

Open for release 1.1: the short revision's port skew; no uninterrupted `make signoff`
of either revision from an empty build folder has run on one commit with this ECO, so `signoff run --release` has not run for
1.1 either; the clock targets and the short revision's setup margin stay open in the
pending list (below). Release 1.0 stays buildable from its commit afe63a0.

## Release 1.1 clock tree, not adopted

Release 1.1 set out to rebuild the `core_clk` tree (run record Clock tree for release 1.1):
clock gates at the leaves as copies of `sdlclkp_4`, one for every cluster of at most 8
of their registers within 80 um, the builder's gate tree aligned with its register tree
at the root, and a leaf balance by a delay cell only where one is needed, at the clock
tree stage, in a stage of its own on the global route's parasitics, and in the ECO's
first round on the extracted layout. The flow of commit d8a4b35 builds it.

It brought the skew over the base revision's registers to 0.34 ns and the mean
insertion below release 1.0's, missed 0.40 ns with the SRAM clock pins by 12 ps, and
raised the clock power well above release 1.0's, since the copies and the tree above
them run every cycle where release 1.0's gated subtrees were idle. Figures of runs base-13 and
base-14 (whose ECO keeps the SRAM leaves' delay cells, commit d8a4b35) from their
sign-off runs, against release 1.0's base-11, `core_clk` at the slow corner on the
extracted layout:

| Figure | Target | Release 1.0 (base-11) | base-13 | base-14 |
|---|---|---|---|---|
| Skew over registers | | 1.000 ns | 0.340 ns | 0.339 ns |
| Skew over registers and SRAM clock pins | at most 0.40 ns | 1.000 ns | 0.625 ns | 0.412 ns |
| Mean insertion | below 4.52 ns | 4.524 ns | 4.128 ns | 4.128 ns |
| Port registers against their mean | 0.5 ns | 0.304 ns | 0.142 ns | 0.142 ns |
| Clock network power on the workload | below 20.2 mW | 20.2 mW | 36.7 mW | 36.7 mW |
| Power on the workload | not higher | 75.6 mW | 92.0 mW | 92.0 mW |
| Routed clock wire | | 319 mm | 175 mm | 175 mm |
| Setup and hold WNS | at least +0.10 ns and 0 | +0.194 and +0.051 ns | +0.162 and +0.053 ns | +0.158 and +0.053 ns |

Since the new tree raises power and costs 32 to 36 ps of setup, main's flow is release
1.0's again: its flow, constraints and scripts equal those of commit afe63a0, and the
flow of the new tree stays at commit d8a4b35 with its records. The short revision did
not pass global route with the new tree (`repair_design` stops on congestion,
GRT-0232, in runs short-5 to short-8). The ECO routing change that routes only the
nets a round touched failed on base-13 and was reverted then; it came back with a
fallback in commit 07bfee9 (run record ECO rounds without the gcell edge cut). The missed clock targets and the short revision's setup margin
stand in the project's pending list, `tb/pending`, which sign-off keeps as its one
list of open items. What the records point to next is the leaf balance on the global
route and on the extracted layout applied to release 1.0's tree, with its gates where
they are, which leaves what runs every cycle unchanged.

## RTL freeze

The RTL is frozen at commit 4839689. After it, an RTL change needs a reason from
a report, a design review finding or a failing test, named in its commit message.

## Using the repository

The flow needs the tools installed on the build machine: `signoff` (the project's
sign-off command), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3, and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and
sky130_sram_macros) with the OpenROAD flow's sky130hd platform files in
`$FLOW_HOME`. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off tool's
source checks (lock, design, bench, coverage, mutants), the flow through global
placement with its gate on unconstrained endpoints, unmatched constraints, illegal
macros and unconnected supplies, the floorplan and scan check
`scripts/check_floorplan.py` (and its failure on a rotated SRAM), the scan shift and
four-state simulations, and `signoff run --early` on the placed database.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, placement into `build/base/` |
| `make final` | clock tree, global and detailed route, GDS, netlist and parasitics |
| `make eco` | timing ECO in checked rounds on the routed database, then the final outputs again |
| `make views`, `make views-commit` | hand-off views into `build/REVISION/views/`; copy of the small ones into `views/REVISION` |
| `make signoff` | everything up to the ECO, the project's own checks on the final database (frozen netlist digest, floorplan, kept pins for the short revision, scan shift, clock report, four-state), the views, then the sign-off run into `build/signoff/pce-REVISION` |
| `make signoff SIGNOFF_FLAGS=--record` | the same, writing the sign-off figures into `runs/signoff.csv`; a release run (`--release`) is a run of its own after it, since the two flags don't combine |
| `make eco-continue ECO_FIRST_ROUND=N`, `make signoff-checks` | continue a stopped ECO from round N with the current scripts; the checks, views and sign-off run of `make signoff` on the final database as it stands |
| `make image-final` | the layout picture `runs/REVISION_final.png` of the final database |
| `make scan-sim`, `make four-state` | scan shift through every chain; unknown-input reset check |
| `make clock-report` | insertion delay and skew of both clocks at both corners, from the final parasitics |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make frozen-netlist`, `make check-frozen` | record the digest of the frozen netlist (the base gpl stage's `4_scan.v`) with `FROZEN_COMMIT` and `FROZEN_RUN`; check the base netlist against it |
| `make signoff REVISION=short` | the short revision from the frozen netlist, which its floorplan stage builds and checks against the digest first |
| `make check-pins`, `make check-pins-bad` | the short revision's pins and keep-out against the base revision's (`PIN_ODB`, `PIN_BASE_ODB`, by default both `9_final.odb`); the check must fail on a moved pin |
| `python3 model/gen_cases.py` | regenerates the bench cases from the reference model |

`POINTS` in `flow/config.mk` is the only size setting. `NUM_THREADS` (8 by default)
sets the threads of every stage; a stage repeats exactly at a fixed thread count. From an
empty build folder, base-11 reached the end of its ECO in 2.3 hours at eight threads,
and its sign-off run took 35 minutes more.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification |
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/`, `tests/` | testbench, reference model and case generator, generated cases |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `scripts/` | flow stages and settings, project checks |
| `signoff/` | sign-off configuration, one file for each revision, the specification's limits |
| `netlist/` | the digest of the frozen netlist that the short revision starts from, generated, with notes |
| `views/` | the small hand-off views of each revision (LEF, Liberty, SDC), generated |
| `runs/` | run table, run records, sign-off figures and layout pictures |
