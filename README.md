# PCE: OTN protection trigger correlator

`pce` is the protection trigger correlator of an 8-port OTU2 cross-connect. In every
OTU2 frame (1,020 cycles of an 83.67 MHz core clock) it takes defect reports from
512 ODU connection points, adds server fail down the containment tree, runs G.808.1
hold-off and wait-to-restore, resolves 256 ODU SNC protection groups (1+1 and 1:N)
by G.873.1 request priority, and sends the changed requests highest first as
triggers to the APS controller. It is one flat sky130hd block with six kit SRAMs,
built from hand-written SystemVerilog by the project's own OpenROAD Tcl stages under
make, with Python on OpenDB for the floorplan, pins and checks.

![Final layout of the base revision with its signal wires (run base-8)](runs/base_final.png)

## Targets and results

Results name the run that gave them; the runs are described in `runs/README.rst`.
The SRAMs have a typical timing view only, so slack through them, power and IR drop
are estimates. The base figures come from run base-9 on commit 493d35c, whose
ECO stage was continued after its first rounds with the changes of commits f86a053
and 7bd6459 (`runs/base_closure.rst`). Utilization is the area of cells, taps and macros over
the core less the keep-out, without filler, decap and antenna diodes.

| Target | Specification | Base | Short | Run |
|---|---|---|---|---|
| Core clock | 11.95 ns at ss 1.60 V 100 C, 5% OCV, 0.36 ns uncertainty | setup WNS +0.155 ns at sign-off | not signed off; -3.253 ns before the ECO | base-9, short-1 sign-off |
| Hold | slow and fast corners, 50 ps uncertainty | +0.054 ns at the fast corner at sign-off | not signed off; +0.002 ns before the ECO | base-9, short-1 sign-off |
| Pass time | at most 1,020 cycles | 790 cycles | same netlist | bench `workload` |
| Reports per frame | at least 512 | 512 offered back to back in every 1,020-cycle frame, accepted | same netlist | bench `workload` |
| Cells as placed | about 34,000 (POINTS 320 to 512) | 33,802 without taps after placement, 38,492 in the final database without taps, filler and diodes | not final | base-9, short-1 |
| Utilization, base outline | 42% | 41.78% at the floorplan, 44.08% in the final database | | base-9 |
| Utilization, short outline | at most 48% | | 43.53% at the floorplan; no final database yet | short-1 |
| Keep-out | 4% of the outline, south-west | 560 x 350 um, 4.0% | the same box, 4.1% | base-9, short-1 |
| Kept pins | west, south, east in place; north order and offsets | | not checked on a final database; passed on the placed one | short-1 |
| `core_clk` skew | 0.4 ns aim at the slow corner | 1.022 ns on the extracted layout (0.336 ns at the clock tree stage); port registers within 0.307 ns of the mean | 1.421 ns before the ECO | base-9, short-1 |
| Line and branch coverage | 90% each | 100% and 100% | same netlist | signoff, commit 6cc4f40 |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 18 of 20 | same RTL | signoff, commit 6cc4f40 |
| Static IR drop | 3% per rail | 0.042% (0.75 mV) on VDD, 0.041% on VSS | not signed off | base-9, short-1 sign-off |
| Power on the workload | | 75.6 mW at the typical corner, 20.2 mW of it in the clock network | not signed off | base-9, short-1 sign-off |
| Routing | met1 to met4, no violation | 0 router violations, 0 antenna nets after three ECO rounds | 0 router violations before the ECO | base-9, short-1 |
| DRC and LVS | clean | 0 DRC violations over 236 KLayout rules, LVS clean | not signed off | base-9, short-1 sign-off |

## Status

Closed: the specification, the reference model, the full-size RTL (frozen), the
testbench (twelve runs, coverage and mutants in CI), the constraints of both modes,
and the flow from synthesis to GDS with twelve stitched scan chains, a designed clock
tree and reset tree, global and detailed route and an ECO stage that checks its own
result in rounds. Run base-9 took the base revision from an empty build folder
through every stage, and its sign-off reads SIGNOFF PASS with 29 checks passed
(`runs/signoff.csv`, `runs/base_closure.rst`). Its ECO stage was continued by hand
after the changes named above, and one uninterrupted `make signoff` from an empty
build folder with the final scripts has not been run yet.

`core_clk` skew is the one target missed: 1.022 ns at the slow corner on the
extracted layout of base-9, against an aim of 0.4 ns. The leaf balance of the clock
tree stage brought it to 0.336 ns on the placement estimates, but the latest leaves,
those of the status group subtrees, come out later once routed. The port registers
stay within 0.307 ns of the mean, inside the sign-off limit of 0.5 ns. Balancing
the leaves again on the extracted parasitics in an ECO round is the next step.

The short revision (run short-1) starts from the frozen netlist of base-9 and was
placed, clocked and routed without overflow or router violations. Its routed
layout failed setup by up to 3.253 ns before the ECO, whose first round stopped on
a script that was changed while it ran (`runs/short_first.rst`). The short revision
has no sign-off yet. The hand-off views of both revisions and release 1.0 are still
open.

## RTL freeze

The RTL is frozen at commit 4839689. After it, an RTL change needs a reason from
a report, a design review finding or a failing test, named in its commit message.

## Using the repository

The flow needs the tools installed on the build machine: `signoff` (the project's
sign-off command), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3, and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and
sky130_sram_macros) with the OpenROAD flow's sky130hd platform files in
`$FLOW_HOME`.

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off tool's
source checks (lock, design, bench, coverage, mutants), the flow through global
placement with its gate on unconstrained endpoints, unmatched constraints, illegal
macros and unconnected supplies, the floorplan and scan check
`scripts/check_floorplan.py`, and `signoff run --early` on the placed database.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, placement into `build/base/` |
| `make final` | clock tree, global and detailed route, GDS, netlist and parasitics |
| `make eco`, `make views`, `make views-commit` | timing ECO in checked rounds on the routed database; hand-off views; copy of the small views into `views/REVISION` |
| `make signoff` | the project's own checks on the final database (frozen netlist digest, floorplan, scan shift, clock report, four-state, and the kept pins for the short revision), then the sign-off run; `SIGNOFF_FLAGS=--record` records its figures |
| `make scan-sim`, `make four-state` | scan shift through every chain; unknown-input reset check |
| `make clock-report` | insertion delay and skew of both clocks at both corners, from the final parasitics |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make frozen-netlist`, `make check-frozen` | record the digest of the frozen netlist (the base gpl stage's `4_scan.v`) with `FROZEN_COMMIT` and `FROZEN_RUN`; check the base netlist against it |
| `make place REVISION=short` | the short revision from the frozen netlist, which its floorplan stage builds and checks against the digest first |
| `make check-pins`, `make check-pins-bad` | the short revision's pins and keep-out against the base revision's (`PIN_ODB`, `PIN_BASE_ODB`, by default both `9_final.odb`); the check must fail on a moved pin |
| `python3 model/gen_cases.py` | regenerates the bench cases from the reference model |
| `signoff run signoff/pce.toml` | the sign-off of the base revision; `-D revision=short` for the short one |

`REVISION=short` selects the shorter outline, laid out from the frozen netlist of the
base revision, whose digest `netlist/` holds (generated by `make frozen-netlist`). `POINTS` in
`flow/config.mk` is the only size setting.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification |
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/`, `tests/` | testbench, reference model and case generator, generated cases |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `scripts/` | flow stages and settings, project checks |
| `signoff/` | sign-off configuration, one file for each revision, the specification's limits, open items |
| `netlist/` | the digest of the frozen netlist that the short revision starts from, generated, with notes |
| `runs/` | run table, run records and layout pictures |
