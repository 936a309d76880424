#!/usr/bin/env bash
set -uo pipefail
database=${1:?placed database}
logs=${2:-$(dirname "$database")/faults}
mkdir -p "$logs"

faults=(
  "outline|is not 4:3"
  "utilization|utilization .* is not 52%"
  "final_utilization|final utilization .* does not fit the core"
  "macro_status|u_nzmem0.u_macro is not fixed"
  "macro_edge|u_rowstate_bank3.u_macro is not flush with the south edge"
  "macro_halo|u_rowstate_bank0.u_macro has no 2 um halo"
  "macro_overlap|overlaps"
  "macro_orientation|nonzero memories are R0 R0"
  "macro_channel|u_rowstate_bank0.u_macro and u_rowstate_bank1.u_macro face a channel of 6.00 um"
  "queue|the ready queue does not stand upright"
  "keepout|1 cells inside macro halos"
  "pin_side|pin mat_tvalid is not on the west edge"
  "routing_layer|signal routing is not limited to M2 to M7"
  "signal_layer|net mat_tvalid is routed on M8"
  "band_count|M7 bands reserve .* not a third"
  "band_centre|crosses the centre"
  "band_shape|block shapes on M7 inside the bands"
  "band_wire|1 block shapes on M7 inside the bands"
  "scan_enable|/SE is not driven by scan_en"
  "clock_gate|u_solve_gate.*/SE is not driven by scan_en"
  "chain_break|is on no chain"
  "chain_balance|chain lengths .* differ by more than one"
  "chain_end|chain 0 ends on scan_out"
  "chain_swap|chain 0 differs from the reference"
  "off_chain|flops off the chains, expected"
  "slvt_share|SLVT cells are .* above 25%"
)

# chain order of the unaltered database, for the faults to be compared with
OFF_CHAIN_FLOPS=${OFF_CHAIN_FLOPS:?flops off the chains} CHECK_DB=$database CHAIN_LIST=$logs/chains.txt \
  openroad -exit -no_splash -no_init -threads 1 tests/check_floorplan.tcl > "$logs/reference.log" 2>&1
if [ ! -s "$logs/chains.txt" ]; then
  echo "no chain listing from the unaltered database, see $logs/reference.log"
  exit 1
fi
export OFF_CHAIN_FLOPS CHAIN_REFERENCE=$logs/chains.txt

# each fault, made in memory on the placed database, must give its own finding
failed=0
for entry in "${faults[@]}"; do
  fault=${entry%%|*}
  finding=${entry#*|}
  FAULT=$fault CHECK_DB=$database openroad -exit -no_splash -no_init -threads 1 tests/floorplan_faults.tcl \
    > "$logs/$fault.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -Eq "^FAIL .*$finding" "$logs/$fault.log"; then
    echo "caught $fault: $(grep -E -m1 "^FAIL .*$finding" "$logs/$fault.log")"
  else
    echo "missed $fault (exit $status), see $logs/$fault.log"
    failed=1
  fi
done
exit $failed
