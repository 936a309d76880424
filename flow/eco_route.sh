#!/bin/sh
# usage: OPENROAD="openroad ..." LOGS=dir flow/eco_route.sh
# runs flow/eco_route.tcl until it routes; a pin that the router finds with no access point in one of
# its work areas aborts the whole process (DRT-1231), so each round names the pins that did, and the
# next round takes their nets' wires away and routes those nets from their global routes
set -u
pins=
round=1
while :; do
  log=$LOGS/5_3_eco_route_$round.log
  ECO_REROUTE_PINS=$pins $OPENROAD -log "$log" flow/eco_route.tcl
  status=$?
  if [ $status -eq 0 ]; then
    exit 0
  fi
  found=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log" | sort -u)
  if [ -z "$found" ]; then
    echo "eco route: round $round stopped with status $status and named no pin; see $log"
    exit 1
  fi
  if [ $round -ge 6 ]; then
    echo "eco route: still no access point after $round rounds: $found"
    exit 1
  fi
  echo "eco route: round $round stopped with no access point on: $found"
  pins="$pins $found"
  round=$((round + 1))
done
