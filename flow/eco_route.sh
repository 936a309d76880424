#!/bin/sh
# usage: OPENROAD="openroad ..." LOGS=dir ECO_OUTPUT=round flow/eco_route.sh
# runs flow/eco_route.tcl until it routes; a pin that the router finds with no access point in one of
# its work areas aborts the whole process (DRT-1231), so each attempt names the pins that did, and the
# next attempt takes their nets' wires away and routes those nets from their global routes
set -u
pins=
attempt=1
while :; do
  log=$LOGS/${ECO_OUTPUT}_route_$attempt.log
  ECO_REROUTE_PINS=$pins $OPENROAD -log "$log" flow/eco_route.tcl
  status=$?
  if [ $status -eq 0 ]; then
    exit 0
  fi
  found=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log" | sort -u)
  if [ -z "$found" ]; then
    echo "eco route: attempt $attempt stopped with status $status and named no pin; see $log"
    exit 1
  fi
  if [ $attempt -ge 6 ]; then
    echo "eco route: still no access point after $attempt attempts: $found"
    exit 1
  fi
  echo "eco route: attempt $attempt stopped with no access point on: $found"
  pins="$pins $found"
  attempt=$((attempt + 1))
done
