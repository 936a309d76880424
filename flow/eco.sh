#!/bin/sh
set -eu
rounds=${ECO_ROUNDS:-3}
input=5_2_route
round=1
rm -f "$RESULTS"/5_3_eco_[0-9]* "$REPORTS"/5_3_eco_[0-9]* "$LOGS"/5_3_eco_[0-9]*
while :; do
  output=5_3_eco_$round
  echo "eco: round $round repairs $input"
  ECO_INPUT=$input ECO_OUTPUT=$output $OPENROAD -log "$LOGS/$output.log" flow/eco.tcl
  ECO_OUTPUT=$output flow/eco_route.sh
  EXTRACT_STAGE=$output EXTRACT_SPEF=$RESULTS/$output.spef \
    $OPENROAD -log "$LOGS/${output}_extract.log" flow/extract.tcl

  # the last extraction decides, since the repair's own estimates missed hold by up to 6 ps (run R1)
  status=0
  flow/eco_bars.sh "$REPORTS/${output}_extracted.txt" || status=$?
  if [ $status -eq 0 ]; then
    break
  fi
  if [ $status -ne 1 ]; then
    exit 1
  fi
  if [ $round -ge "$rounds" ]; then
    echo "eco: the bars are still missed after $round rounds: $(head -n 1 "$REPORTS/${output}_extracted.txt")"
    exit 1
  fi
  input=$output
  round=$((round + 1))
done

# the stage's result is the last round's
cp "$RESULTS/$output.odb" "$RESULTS/5_3_eco.odb"
cp "$RESULTS/$output.spef" "$RESULTS/5_3_eco.spef"
sed "1s/^$output extracted:/5_3_eco extracted:/" "$REPORTS/${output}_extracted.txt" \
  > "$REPORTS/5_3_eco_extracted.txt"
cat "$REPORTS"/5_3_eco_[0-9]*_changes.txt > "$REPORTS/5_3_eco_changes.txt"
echo "eco: round $round met the bars"
