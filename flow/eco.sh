#!/bin/sh
# ECO rounds

# Each round checks the previous result on its own extraction. A check after ECO_ROUNDS rounds of
# repair that still finds a failure stops the stage.
set -e
openroad="openroad -no_init -no_splash -threads $NUM_THREADS -exit"
# Continue from the output of the round before ECO_FIRST_ROUND when it is given
round=${ECO_FIRST_ROUND:-1}
input=9_final
[ "$round" -gt 1 ] && input=eco_$((round - 1))
# The first round repairs the final database of the routed one. After a finished ECO the final stage writes
# 9_final from 8_eco.odb, and an ECO run again on that would start from the repaired layout: stop instead.
if [ "$round" -eq 1 ] && [ "$(cat "$BUILD_DIR/9_final.source" 2>/dev/null)" != "8_route.odb" ]; then
  echo "eco.sh: $BUILD_DIR/9_final is not written from 8_route.odb (9_final.source:" \
    "$(cat "$BUILD_DIR/9_final.source" 2>/dev/null || echo missing)); remove 8_eco.odb and run make final" >&2
  exit 1
fi
rm -f "$BUILD_DIR"/8_eco_*.clean
while :; do
  check_only=0
  [ "$round" -gt "$ECO_ROUNDS" ] && check_only=1
  echo "eco.sh: round $round checks $input"
  start=$(date +%s)
  ECO_INPUT=$input ECO_OUTPUT=8_eco_$round ECO_CHECK_ONLY=$check_only $openroad flow/eco.tcl
  echo "eco.sh: round $round took $(($(date +%s) - start)) s"
  if [ -f "$BUILD_DIR/8_eco_$round.clean" ]; then
    break
  fi
  for step in write slow fast; do
    start=$(date +%s)
    FINAL_SOURCE=8_eco_$round.odb FINAL_NAME=eco_$round FINAL_STEP=$step $openroad flow/final.tcl
    echo "eco.sh: eco_$round $step took $(($(date +%s) - start)) s"
  done
  input=eco_$round
  round=$((round + 1))
done
echo "eco.sh: $input is clean after $((round - 1)) rounds of repair"
cp "$BUILD_DIR/$input.odb" "$BUILD_DIR/8_eco.odb"
