#!/bin/sh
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
  # a pin with no access point in one work area aborts the whole router (DRT-1231), so the next
  # attempt takes the wires of those pins' nets away and routes them again from their global routes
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
