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

![Final layout of the base revision with its signal wires (run base-19)](runs/base_final.png)

## Targets and results

The figures come from runs base-19 and short-13 of release 1.1, both from an empty build
folder with `make signoff` on commit 47531f8, and are described in the run record
Release 1.1 runs; release 1.0's figures (runs base-11 and short-3) stand beside the clock
figures. The SRAMs have a typical timing view only, so slack through them, power and IR
drop are estimates. Utilization is the area of cells, taps and macros over the core less
the keep-out, without filler, decap and antenna diodes.

| Target | Specification | Base (base-19) | Short (short-13) |
|---|---|---|---|
| Core clock | 11.95 ns at ss 1.60 V 100 C, 5% OCV, 0.36 ns uncertainty; the project's margin +0.10 ns | setup WNS +0.201 ns (1.0: +0.194 ns) | setup WNS +0.105 ns (1.0: +0.009 ns) |
| Hold | slow and fast corners, 50 ps uncertainty | +0.051 ns (1.0: +0.051 ns) | +0.049 ns (1.0: +0.052 ns) |
| Pass time | at most 1,020 cycles | 790 cycles (bench `workload`) | same netlist |
| Reports per frame | at least 512 | 512 offered back to back in every 1,020-cycle frame, accepted (bench `workload`) | same netlist |
| Cells | about 34,000 (POINTS 320 to 512); sign-off size check: at most 51,000 (1.5 times 34,000 planned), buffers and ties aside | 32,287 synthesized, 29,223 without buffers and ties, size check PASS (run size-1); 38,498 in the final database without taps and antenna diodes | 32,533 in the frozen netlist, 29,223 without buffers and ties, size check PASS (run size-1); 39,338 in the final database |
| Utilization | base 42%, short at most 48% | 41.78% at the floorplan, 44.09% in the final database (1.0: 44.08%) | 43.53% at the floorplan, 45.83% in the final database (1.0: 45.83%) |
| Keep-out | 4% of the outline, south-west | 560 x 350 um, 4.0% | the same box, 4.1% |
| Kept pins | west, south and east in place; north order and offsets | reference | 215 pins and the keep-out checked against base-19, pass; fails on a moved pin |
| `core_clk` skew | 0.40 ns over registers and SRAM clock pins at the slow corner (release 1.1 target, open) | 1.003 ns (1.0: 1.000 ns) | 0.953 ns (1.0: 1.412 ns) |
| Port registers | within 0.5 ns of their clock's mean arrival | 0.306 ns (1.0: 0.304 ns) | 0.376 ns (1.0: 0.456 ns) |
| Mean `core_clk` insertion | below release 1.0's (release 1.1 target) | 4.525 ns (1.0: 4.524 ns), open | 4.687 ns (1.0: 4.760 ns), met |
| Clock network power | below 20.2 mW, aim 16 mW (release 1.1 target, open) | 20.23 mW (1.0: 20.2 mW) | 20.03 mW (1.0: 20.0 mW) |
| Static IR drop | 3% per rail | 0.042% (0.75 mV) on VDD, 0.041% on VSS | 0.042% (0.75 mV) on VDD, 0.041% on VSS |
| Power on the workload | | 75.57 mW at the typical corner (1.0: 75.57 mW) | 75.42 mW at the typical corner (1.0: 75.43 mW) |
| Routing | met1 to met4, no violation | 0 router violations, 0 antenna nets | 0 router violations, 0 antenna nets |
| DRC and LVS | clean | 0 violations over 236 KLayout rules, LVS clean | 0 violations over 236 KLayout rules, LVS clean |
| Line and branch coverage | sign-off bars: 90% each | 100% and 100% | same RTL |
| Mutants | sign-off bars: 85% of all, 70% in control logic | 28 of 30 (93.3%), 19 of 20 (95%) | same RTL |
| Sign-off | SIGNOFF PASS | PASS, 30 checks with `--record`; `--release` PASS, 31 checks | PASS, 32 checks with `--record`, frozen logic and equivalence to the frozen netlist among them; `--release` PASS, 33 checks |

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

## Release 1.1

Release 1.1 is commit 47531f8. Both revisions were built by `make signoff
SIGNOFF_FLAGS=--record` from an empty build folder on that commit, uninterrupted and
with no step run by hand, the base revision at eight threads in 1 h 50 min and the
short revision at six threads beside it in 2 h 8 min, sign-off runs included (runs
base-19 and short-13, run record Release 1.1 runs, with the stage times). Both give
SIGNOFF PASS, their figures are in `runs/signoff.csv`, and `signoff run --release`
passed on both. The commits after 47531f8 add records and correct a section name in a
comment of `flow/eco.tcl`. Release 1.1 keeps release 1.0's clock tree (the section after this
one) and changes the ECO stage (run records ECO rounds without the gcell edge cut and
Release 1.1 runs):

- Each round routes again only the nets that it touched (commit 07bfee9). When the
  router stops with DRT-1231, the wires of the named nets are removed and the route
  runs again with pin access; when that fails or leaves violations, the round falls
  back to release 1.0's way of also routing every untouched net that ends on a pin at
  a gcell edge. `make eco-route-test` runs these steps with a stand-in router. In the
  release runs no round routed an untouched net.
- When setup repair stops on RSZ-0074, the named net is kept as it is and repair runs
  again, at most three times a round, and the stage allows four rounds of repair
  (commits ba52c47 and ec6db06). An error of any other tool in setup repair fails
  the round.
- Clock pins are held under 1.40 ns of slew in each round's check (`ECO_CLOCK_SLEW`),
  below the cells' 1.5 ns: the driver of a slower clock pin gets the next larger size
  of its cell, or, at the largest size, a second cell of its kind at the middle of its
  slow loads (commit bf3fc13). In the short revision this splits the root net of the
  orderer's bank 0 head clock subtree, which the router takes 2.5 mm around the
  crowded centre.
- Port registers are held within 0.45 ns of their clock's mean arrival in each
  round's check (`ECO_PORT_SKEW`), under sign-off's 0.5 ns: the leaf delay cell
  ahead of a register over it gets the cell of the leaf balance's list that brings
  the leaf's port registers within 0.40 ns with the least move (commit bd345ac). The
  clock split above moves the short revision's mean 63 ps earlier, and short-11's
  port registers ended 0.530 ns from it at sign-off; short-13's end 0.376 ns from it.
- Every net whose pins changed is routed again (commit fd92f52), setup repair swaps
  no pins (commit 24c713b), and the first round stops unless the final database was
  written from the routed one (commit fa6bde7).

Closed in 1.1: the short revision's setup margin (+0.105 ns at sign-off against the
flow's +0.10 ns; +0.009 ns in 1.0), its skew (0.953 ns against 1.412 ns) and mean
insertion (4.687 ns against 4.760 ns), uninterrupted release runs of both revisions
with the final ECO script, and ECO rounds that route only what they touched (the
short revision's `make signoff` took 2 h 8 min against 5.8 hours for 1.0's).

Open in 1.1, each in the pending list `tb/pending` with its figures: the `core_clk`
skew target of 0.40 ns (1.003 ns base, 0.953 ns short), the base revision's mean
insertion (4.525 ns against below 4.52 ns), and the clock network power (20.23 and
20.03 mW against below 20.2 mW, aim 16 mW). Against release 1.0 the base revision's
power is 0.2 uW higher and its cell area 18 um2 larger (44.09% utilization against
44.08%), and the short revision's cell area 109 um2 larger (45.83% in both), from the
cells that 1.1's ECO adds; setup and hold are nowhere more than 3 ps worse. Release 1.0
stays buildable from its commit afe63a0.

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
fallback in commit 07bfee9 (run record ECO rounds without the gcell edge cut). The missed clock targets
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
empty build folder, `make signoff` of release 1.1 took 1 h 50 min for the base revision
at eight threads (base-19) and 2 h 8 min for the short revision at six threads beside it
(short-13), each sign-off run of about 16 minutes included, on a machine of 15 cores.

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
