#!/bin/sh
# usage: flow/eco_bars.sh REPORT
set -u
report=$1
if [ ! -r "$report" ]; then
  echo "eco bars: no report $report"
  exit 2
fi
head -n 1 "$report" | awk '
  {
    if (!match($0, /^[^ ]+ extracted: setup wns -?[0-9]+\.[0-9] ps, tns -?[0-9]+\.[0-9] ps, hold wns -?[0-9]+\.[0-9] ps, slew [0-9]+, capacitance [0-9]+$/)) {
      print "eco bars: line does not parse: " $0
      exit 2
    }
    setup = $5; hold = $12; slew = $15; cap = $17
    sub(/,$/, "", slew)
    missed = ""
    if (setup ~ /^-/) missed = missed " setup " setup " ps under 0;"
    if (hold + 0 < 5) missed = missed " hold " hold " ps under 5;"
    if (slew + 0 > 0) missed = missed " " slew " slew violations;"
    if (cap + 0 > 0) missed = missed " " cap " capacitance violations;"
    if (missed != "") {
      print "eco bars: missed:" missed
      exit 1
    }
    print "eco bars: met, setup " setup " ps, hold " hold " ps, no slew or capacitance violation"
    exit 0
  }
  END { if (NR == 0) { print "eco bars: empty report"; exit 2 } }'
