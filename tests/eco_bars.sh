#!/bin/sh
# usage: tests/eco_bars.sh DIR
# the post-route stage's bar check (flow/eco_bars.sh) on reports that meet the bars, that miss each
# bar by the least step the report shows, and that it cannot read; each must give its exit status
set -u
dir=$1
mkdir -p "$dir"
failed=0
expect() {
  want=$1
  name=$2
  shift 2
  printf '%s\n' "$@" > "$dir/$name.txt"
  flow/eco_bars.sh "$dir/$name.txt" > "$dir/$name.out"
  got=$?
  if [ "$got" -ne "$want" ]; then
    echo "eco bars test $name: exit $got, expected $want: $(cat "$dir/$name.out")"
    failed=1
  else
    echo "eco bars test $name: exit $got as expected: $(cat "$dir/$name.out")"
  fi
}
line='x extracted: setup wns %s ps, tns %s ps, hold wns %s ps, slew %s, capacitance %s'
expect 0 met "$(printf "$line" 0.0 0.0 5.0 0 0)" "Startpoint: a"
expect 1 setup "$(printf "$line" -0.1 -0.1 5.0 0 0)"
expect 1 setup_rounded "$(printf "$line" -0.0 -0.0 5.0 0 0)"
expect 1 hold "$(printf "$line" 8.0 0.0 4.9 0 0)"
expect 1 hold_negative "$(printf "$line" 8.0 0.0 -6.9 0 0)"
expect 1 slew "$(printf "$line" 8.0 0.0 5.7 1 0)"
expect 1 capacitance "$(printf "$line" 8.0 0.0 5.7 0 2)"
expect 2 unparsed "x extracted: setup wns 8.0 ps, hold wns 5.7 ps, slew 0, capacitance 0"
expect 2 header_second "Startpoint: a" "$(printf "$line" 8.0 0.0 5.7 0 0)"
: > "$dir/empty.txt"
for name in empty absent; do
  flow/eco_bars.sh "$dir/$name.txt" > "$dir/$name.out"
  status=$?
  if [ $status -ne 2 ]; then
    echo "eco bars test $name: exit $status, expected 2"
    failed=1
  else
    echo "eco bars test $name: exit 2 as expected: $(cat "$dir/$name.out")"
  fi
done
exit $failed
