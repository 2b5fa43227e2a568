#!/usr/bin/env bash
# The IR listing must fail a voltage file in which one line has lost its voltage.
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/good" "$work/cut"
{
  echo "Instance,Terminal,Layer,X location,Y location,Voltage"
  for index in $(seq 0 19); do
    printf "_%05d_,VDD,M1,%d.1620,%d.2700,0.698500\n" "$index" $((index * 5)) $((index * 3))
  done
} > "$work/good/VDD.voltage.csv"
sed '12s/,0\.698500$//' "$work/good/VDD.voltage.csv" > "$work/cut/VDD.voltage.csv"
if cmp -s "$work/good/VDD.voltage.csv" "$work/cut/VDD.voltage.csv"; then
  echo "FAIL: line 12 was not cut"
  exit 1
fi

python3 scripts/ir_hotspots.py --level bws_slice --supply VDD=0.7 "$work/good" > "$work/good.log" 2>&1
good_status=$?
python3 scripts/ir_hotspots.py --level bws_slice --supply VDD=0.7 "$work/cut" > "$work/cut.log" 2>&1
cut_status=$?
grep -hv "tile" "$work/good.log" "$work/cut.log"

if [ "$good_status" -ne 0 ]; then
  echo "FAIL: the listing failed the whole file (exit $good_status)"
  exit 1
fi
if [ "$cut_status" -ne 0 ] && grep -q "cannot read .*line 12: 5 fields" "$work/cut.log"; then
  echo "PASS: the listing failed on the cut line (exit $cut_status)"
  exit 0
fi
echo "FAIL: the listing passed the cut line or failed for another reason (exit $cut_status)"
exit 1
