# Hand-off views

Generated files: do not edit. `make views REVISION=base` (and `REVISION=short`) writes them with
`flow/views.tcl` from the revision's final database into `build/REVISION/views/`, and `make views-commit`
copies the small ones here. Sign-off compares each file here with the one just built (`[[rebuilt]]` in
`signoff/pce.toml`).

| File | Contents |
|---|---|
| `pce.lef` | abstract: outline, signal pins, met5 supply pins, obstructions; below met5 the keep-out is left open |
| `pce_slow.lib`, `pce_fast.lib` | timing models at the slow (ss, 1.60 V, 100 C) and fast (ff, 1.95 V, -40 C) corners, each written in an OpenROAD session with only that corner loaded, from the extracted parasitics and the `func` constraints without driving cells |
| `pce.func.sdc`, `pce.shift.sdc` | the block's constraints of the two modes |

The GDS, the final netlist (`pce.v.gz`) and the SPEF of each corner are built by `make views` and not
committed; their sizes and SHA-256 sums are in the run records.

`base/` comes from run base-16 (stages at commit ba52c47, the ECO at commit ec6db06); the views of runs base-17 and
base-18 (ECO of commits 24c713b and bd345ac) equal them under sign-off's `[[rebuilt]]` comparison. `short/` comes from
run short-12: the stages of run short-11 (commit 23ff0b3) and the ECO of commit bd345ac, every round from the routed
database, in the same build folder (run record Release 1.1 runs). Release 1.0's views are those of commit afe63a0.
