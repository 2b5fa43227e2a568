#!/usr/bin/env bash
# The SLVT check must pass the placed slice netlist and fail a copy in which every second RVT or LVT cell is SLVT.
set -u
cd "$(dirname "$0")/../.."
good=${1:-build/bws_slice/4_place.v}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
heavy=$work/slvt_heavy.v

awk '
  /^ *[A-Za-z0-9]+_ASAP7_75t_(R|L) / && $1 !~ /^(TAPCELL|FILLER|DECAP)/ {
    if (turn++ % 2 == 0) sub(/_ASAP7_75t_(R|L) /, "_ASAP7_75t_SL ")
  }
  { print }
' "$good" > "$heavy"
if cmp -s "$good" "$heavy"; then
  echo "FAIL: no RVT or LVT cell found in $good"
  exit 1
fi

python3 scripts/check_slvt.py "$good" > "$work/good.log" 2>&1
good_status=$?
python3 scripts/check_slvt.py "$heavy" > "$work/heavy.log" 2>&1
heavy_status=$?
cat "$work/good.log" "$work/heavy.log"

if [ "$good_status" -ne 0 ]; then
  echo "FAIL: the check failed the netlist as placed (exit $good_status)"
  exit 1
fi
if [ "$heavy_status" -ne 0 ] && grep -q "over the limit" "$work/heavy.log"; then
  echo "PASS: the check failed on the SLVT-heavy copy (exit $heavy_status)"
  exit 0
fi
echo "FAIL: the check passed the SLVT-heavy copy or failed for another reason (exit $heavy_status)"
exit 1
