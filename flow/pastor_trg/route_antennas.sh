#!/usr/bin/env bash
# ==============================================================================
# route_antennas.sh    Antenna rounds of the trigger top, one session a round
# ==============================================================================
# Runs route_antennas.tcl round by round from the detailed route
# (6_2_route_detailed), each round and each try in a fresh OpenROAD session,
# then writes the stage's 6_2_route from the last round. A try that the
# router stopped on a pin without an access point (exit code 3) is run again
# from the same input, with that pin's net listed for new wires; any other
# failure stops the stage.
#
# Environment: OPENROAD (the command with its thread count), OUT_DIR.
set -euo pipefail

script=flow/pastor_trg/route_antennas.tcl
rounds=3
tries=6

cp "$OUT_DIR/6_2_route_detailed.odb" "$OUT_DIR/6_2_route_a0.odb"
rm -f "$OUT_DIR"/6_2_route_a[1-9].odb "$OUT_DIR"/6_2_route_a[1-9].clean \
  "$OUT_DIR"/6_2_route_a[1-9].clear "$OUT_DIR"/6_2_route_a[1-9]_*.log

last=0
for round in $(seq 1 "$rounds"); do
  try=1
  while :; do
    status=0
    ANTENNA_ROUND=$round ANTENNA_INPUT=6_2_route_a$((round - 1)) \
      $OPENROAD -log "$OUT_DIR/6_2_route_a${round}_$try.log" "$script" > /dev/null || status=$?
    if [ "$status" -eq 0 ]; then
      break
    elif [ "$status" -eq 3 ] && [ "$try" -lt "$tries" ]; then
      echo "antenna round $round, try $try: stopped on a pin without access, run again"
      try=$((try + 1))
    else
      echo "antenna round $round, try $try: failed with status $status" >&2
      exit 1
    fi
  done
  if [ -f "$OUT_DIR/6_2_route_a$round.clean" ]; then
    break
  fi
  last=$round
done

ANTENNA_ROUND=final ANTENNA_INPUT=6_2_route_a$last \
  $OPENROAD -log "$OUT_DIR/6_2_route_antennas.log" "$script" > /dev/null
