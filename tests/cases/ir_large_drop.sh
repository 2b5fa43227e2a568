#!/usr/bin/env bash
# The IR listing must pass a slice rail with 2 mV of drop and fail it once one cell sits 10 mV low (1.6% of 0.63 V).
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# voltage files in the solver's columns, with its report in NET.log
rail() {
  local folder=$1 net=$2 volts=$3 sign=$4 hot=$5
  mkdir -p "$folder"
  {
    echo "Instance,Terminal,Layer,X location,Y location,Voltage"
    for index in $(seq 0 39); do
      local drop=0.0020
      [ "$index" -eq 17 ] && drop=$hot
      printf "_%05d_,%s,M1,%.4f,%.4f,%.6f\n" "$index" "$net" $((index % 8 * 13)).1620 $((index / 8 * 21)).2700 \
        "$(awk -v volts="$volts" -v drop="$drop" -v sign="$sign" 'BEGIN { print (sign == "-") ? volts - drop : volts + drop }')"
    done
  } > "$folder/$net.voltage.csv"
  printf "Net              : %s\nSupply voltage   : %s V\n" "$net" "$volts" > "$folder/$net.log"
}

rail "$work/good" VDD 0.70 - 0.0020
rail "$work/good" VSS 0 + 0.0020
rail "$work/hot" VDD 0.70 - 0.0100
rail "$work/hot" VSS 0 + 0.0020

python3 scripts/ir_hotspots.py --level bws_slice "$work/good" > "$work/good.log" 2>&1
good_status=$?
python3 scripts/ir_hotspots.py --level bws_slice "$work/hot" > "$work/hot.log" 2>&1
hot_status=$?
grep -hv "tile" "$work/good.log" "$work/hot.log"

if [ "$good_status" -ne 0 ]; then
  echo "FAIL: the listing failed the rails with 2 mV of drop (exit $good_status)"
  exit 1
fi
if [ "$hot_status" -ne 0 ] && grep -q "^ir VDD: worst drop 10.00 mV.*over the limit, at _00017_" "$work/hot.log"; then
  echo "PASS: the listing failed on the 10 mV drop (exit $hot_status)"
  exit 0
fi
echo "FAIL: the listing passed the 10 mV drop or failed for another reason (exit $hot_status)"
exit 1
