#!/usr/bin/env bash
# The frozen netlist: the base revision's netlist after scan replacement and chain stitching, which the short
# revision starts from.
#
#   frozen_netlist.sh write SOURCE NETLIST SUM NOTES COMMIT RUN
#       compresses SOURCE (the base gpl stage's 4_scan.v) into NETLIST with gzip -n, so that the same netlist
#       gives the same bytes, writes its checksum to SUM and the notes on where it comes from to NOTES
#   frozen_netlist.sh check NETLIST SUM OUTPUT
#       checks NETLIST against SUM and unpacks it to OUTPUT; a mismatch fails
set -euo pipefail

log() { echo "frozen netlist: $*"; }
fail() { echo "frozen netlist: FAIL $*" >&2; exit 1; }

mode=${1:-}
case "$mode" in
write)
  [ "$#" -eq 7 ] || fail "usage: $0 write SOURCE NETLIST SUM NOTES COMMIT RUN"
  source=$2 netlist=$3 sum=$4 notes=$5 commit=$6 run=$7
  gpl=$(dirname "$source")/4_gpl.odb
  [ -f "$source" ] || fail "no $source: run the base revision through its gpl stage first (make gpl REVISION=base)"
  # The gpl stage writes 4_scan.v ahead of 4_gpl.odb and records its inputs once it has passed, so a 4_scan.v
  # without a passed stage, or newer than its database, comes from a stage that failed or is still running
  [ -f "$gpl" ] && [ -f "$gpl.inputs" ] || fail "$source is not from a gpl stage that passed: $gpl or $gpl.inputs is missing"
  [ "$source" -nt "$gpl" ] && fail "$source is newer than $gpl, so its gpl stage has not finished"
  grep -q "^module pce" "$source" || fail "$source holds no module pce"
  grep -q "sky130_fd_sc_hd__sdf" "$source" || fail "$source holds no scan flop"
  grep -q "sky130_fd_sc_hd__tapvpwrvgnd_1" "$source" && fail "$source holds taps"
  mkdir -p "$(dirname "$netlist")"
  gzip -n -9 -c "$source" > "$netlist.tmp"
  mv "$netlist.tmp" "$netlist"
  (cd "$(dirname "$netlist")" && sha256sum "$(basename "$netlist")") > "$sum"
  source_sum=$(sha256sum < "$source" | cut -d' ' -f1)
  cells=$(grep -c "^ *sky130_\w* " "$source" || true)
  scan=$(grep -c "^ *sky130_fd_sc_hd__sdf\w* " "$source" || true)
  cat > "$notes" <<EOF
# Frozen netlist

Generated files: do not edit them. \`make frozen-netlist\` writes them from the base revision's gpl stage.

| File | What it is |
|---|---|
| \`$(basename "$netlist")\` | the base revision's netlist after scan replacement and chain stitching, ahead of port buffers and without taps (\`4_scan.v\` of the base gpl stage), compressed with \`gzip -n -9\` |
| \`$(basename "$sum")\` | its SHA-256, which the short revision's floorplan stage checks before it reads the netlist |

- Source: \`$source\`, SHA-256 \`$source_sum\` uncompressed
- Base gpl stage inputs: \`$(cat "$gpl.inputs")\` (\`4_gpl.odb.inputs\`)
- Cells: $cells, of them $scan scan flops
- Commit: $commit
- Run: $run

The short revision (\`REVISION=short\`) starts from this netlist: no synthesis, scan replacement or stitching.
The sign-off of the short revision proves its final netlist equal to it and keeps its ports and logic
(\`signoff/revision-short.toml\`).
EOF
  log "wrote $netlist ($(stat -c %s "$netlist") bytes) from $source, $cells cells, $scan scan flops"
  log "checksum $(cut -d' ' -f1 "$sum") in $sum; notes in $notes"
  ;;
check)
  [ "$#" -eq 4 ] || fail "usage: $0 check NETLIST SUM OUTPUT"
  netlist=$2 sum=$3 output=$4
  [ -f "$netlist" ] || fail "no $netlist: make frozen-netlist writes it from the base revision"
  [ -f "$sum" ] || fail "no $sum beside $netlist"
  expected=$(cut -d' ' -f1 "$sum")
  actual=$(sha256sum < "$netlist" | cut -d' ' -f1)
  if [ "$expected" != "$actual" ]; then
    fail "$netlist has SHA-256 $actual, but $sum gives $expected"
  fi
  log "$netlist matches its checksum $expected"
  mkdir -p "$(dirname "$output")"
  gzip -d -c "$netlist" > "$output.tmp"
  mv "$output.tmp" "$output"
  log "unpacked to $output"
  ;;
*)
  fail "usage: $0 write|check ..."
  ;;
esac
