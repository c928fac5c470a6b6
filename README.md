# PCE: OTN protection trigger correlator

`pce` is the protection trigger correlator of an 8-port OTU2 cross-connect. In every
OTU2 frame (1,020 cycles of an 83.67 MHz core clock) it takes defect reports from
512 ODU connection points, adds server fail down the containment tree, runs G.808.1
hold-off and wait-to-restore, resolves 256 ODU SNC protection groups (1+1 and 1:N)
by G.873.1 request priority, and sends the changed requests highest first as
triggers to the APS controller. It is one flat sky130hd block with six kit SRAMs,
built from hand-written SystemVerilog by the project's own OpenROAD Tcl stages under
make, with Python on OpenDB for the floorplan, pins and checks.

![Placed layout of the base revision (run base-5)](runs/base_place.png)

## Targets and results

Results name the run that gave them; the runs are described in `runs/README.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 11.95 ns at ss 1.60 V 100 C, 5% OCV, 0.36 ns uncertainty | setup WNS -0.388 ns after routing with extracted parasitics (one path into the group state SRAM address) | base-7 |
| Hold | slow and fast corners, 50 ps uncertainty | +0.041 ns at the fast corner after routing | base-7 |
| Pass time | at most 1,020 cycles | 790 cycles | bench `workload` |
| Reports per frame | at least 512 | 512 offered back to back in every 1,020-cycle frame, accepted | bench `workload` |
| Cells as placed | about 34,000 (POINTS 320 to 512) | 32,767 at POINTS = 512, taps aside | base-5 |
| Utilization, base outline | 42% | 42.4% placed (41.7% at the floorplan) | base-5 |
| Utilization, short outline | at most 48% | 43.4% at the floorplan (estimate from base-1) | base-1 |
| Keep-out | 4% of the outline, south-west | 560 x 350 um, 4.0% | base-5 |
| Line and branch coverage | 90% each | 100% and 99.8% | signoff, commit e42baeb |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 17 of 20 | signoff, commit e42baeb |
| Static IR drop | 3% per rail | not measured yet | |
| Routing | met1 to met4, no violation | 0 router violations, 9 nets over the antenna ratio left to the ECO stage | base-7 |
| DRC and LVS | clean | sign-off run not finished in this session | |

## Status

Closed: the specification, the reference model, the full-size RTL, the testbench
(twelve runs, coverage and mutants in CI), the constraints of both modes, and the flow
through placement with twelve stitched scan chains. The base revision has been taken
through clock tree, routing and GDS once (run base-7). Open: one setup path of
0.388 ns after extraction, nine antenna nets, the full sign-off run of the base
revision, the RTL freeze, and the short revision. Nothing is signed off yet.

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
| `make eco`, `make views` | timing ECO on the routed database; hand-off views |
| `make signoff` | the project's own checks on the final database, then the sign-off run |
| `make scan-sim`, `make four-state` | scan shift through every chain; unknown-input reset check |
| `make clock-report` | insertion delay and skew of both clocks at both corners, from the final parasitics |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `python3 model/gen_cases.py` | regenerates the bench cases from the reference model |
| `signoff run signoff/pce.toml` | the sign-off of the base revision |

`REVISION=short` selects the shorter outline. `POINTS` in `flow/config.mk` is the
only size setting.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification |
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/`, `tests/` | testbench, reference model and case generator, generated cases |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `scripts/` | flow stages and settings, project checks |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `runs/` | run table, run records and layout pictures |
