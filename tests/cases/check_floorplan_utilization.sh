#!/usr/bin/env bash
# The floorplan check must reject a slice whose die is 6 um wider (utilization about 3 points under 53 %)
# and a top whose fence is 4 um wider (fence utilization about 4 points under 56 %).
set -u
slice_good=${1:-build/bws_slice/final.def}
top_good=${2:-build/bws_top/final.def}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

awk '/^DIEAREA/ { $7 = $7 + 6000 } { print }' "$slice_good" > "$work/wide_die.def"
awk '/TYPE FENCE/ { $8 = $8 + 4000 } { print }' "$top_good" > "$work/wide_fence.def"
for bad in wide_die:bws_slice:"routed utilization .* is off the planned 53 %" wide_fence:bws_top:"routed fence utilization .* is off the planned 56 %"; do
  IFS=: read -r name design message <<< "$bad"
  if cmp -s "$work/$name.def" "$([ "$design" = bws_slice ] && echo "$slice_good" || echo "$top_good")"; then
    echo "FAIL: $name.def is unchanged"
    status=1
    continue
  fi
  DEF=$work/$name.def DESIGN=$design ${OPENROAD:-openroad} -exit scripts/check_floorplan.tcl > "$work/$name.log" 2>&1
  check_status=$?
  grep "utilization" "$work/$name.log"
  if [ "$check_status" -ne 0 ] && grep -q "$message by more than 1 point" "$work/$name.log"; then
    echo "PASS: the check failed on $name (exit $check_status)"
  else
    echo "FAIL: the check passed $name or failed for another reason (exit $check_status)"
    status=1
  fi
done
exit $status
