# Frozen netlist

Generated files: do not edit them. `make frozen-netlist` writes them from the base revision's gpl stage.

| File | What it is |
|---|---|
| `pce_base_scan.v.gz` | the base revision's netlist after scan replacement and chain stitching, ahead of port buffers and without taps (`4_scan.v` of the base gpl stage), compressed with `gzip -n -9` |
| `pce_base_scan.v.gz.sha256` | its SHA-256, which the short revision's floorplan stage checks before it reads the netlist |

- Source: `build/base/4_scan.v`, SHA-256 `58f17a821486024a1632d636c0c9c51a90ce2cec27518fc380e34ff5e972db50` uncompressed
- Base gpl stage inputs: `b64568ac922a644d274b21eb0f438a6fb2561c59f93780128bbcff7abca2d50f` (`4_gpl.odb.inputs`)
- Cells: 32539, of them 6602 scan flops
- Commit: 493d35c
- Run: base-9

The short revision (`REVISION=short`) starts from this netlist: no synthesis, scan replacement or stitching.
The sign-off of the short revision proves its final netlist equal to it and keeps its ports and logic
(`signoff/revision-short.toml`).
