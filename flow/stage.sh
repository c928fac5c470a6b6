#!/usr/bin/env bash
# Stage runner with content hashes
# Usage: stage.sh NAME OUTPUT LOG KEY -- INPUT... -- COMMAND...
set -euo pipefail

name=$1 output=$2 log=$3 key=$4
shift 4
[ "$1" = "--" ] && shift
inputs=()
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# Hash every input's content with the stage's settings
for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "stage $name: missing input $input" >&2
    exit 1
  fi
done
digest=$( { echo "$key"; for input in "${inputs[@]}"; do echo "$input $(sha256sum < "$input" | cut -d' ' -f1)"; done; } | sha256sum | cut -d' ' -f1)

# Skip a stage whose inputs are unchanged
if [ -f "$output" ] && [ -f "$output.inputs" ] && [ "$(cat "$output.inputs")" = "$digest" ]; then
  echo "stage $name: up to date ($output)"
  exit 0
fi

# Run the stage, then record its time, memory and inputs
mkdir -p "$(dirname "$output")" "$(dirname "$log")"
rm -f "$output" "$output.inputs"
echo "stage $name: running, log in $log"
status=0
/usr/bin/time -f "stage $name: %e s elapsed, %M kB peak memory" -o "$log.time" "$@" > "$log" 2>&1 || status=$?
cat "$log.time" >> "$log"
if [ "$status" -ne 0 ] || [ ! -f "$output" ]; then
  tail -n 30 "$log" >&2
  echo "stage $name: failed (exit $status)" >&2
  exit 1
fi
cat "$log.time"
echo "$digest" > "$output.inputs"
