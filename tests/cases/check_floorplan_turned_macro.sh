#!/usr/bin/env bash
# The floorplan check must reject a placed slice whose first weight memory is turned to R180.
set -u
good=${1:-build/bws_slice/4_place.def}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
bad=$work/turned_macro.def

sed -E '0,/ fakeram7_128x64 \+ (FIXED|PLACED|FIRM) \(([^)]*)\) N ;/s// fakeram7_128x64 + \1 (\2) S ;/' "$good" > "$bad"
if cmp -s "$good" "$bad"; then
  echo "FAIL: no R0 weight memory found in $good"
  exit 1
fi

DEF=$bad DESIGN=bws_slice ${OPENROAD:-openroad} -exit scripts/check_floorplan.tcl > "$work/check.log" 2>&1
status=$?
grep "^check:\|^  " "$work/check.log"
if [ "$status" -ne 0 ] && grep -q "is R180, planned R0" "$work/check.log"; then
  echo "PASS: the check failed on the turned macro (exit $status)"
  exit 0
fi
echo "FAIL: the check passed a turned macro or failed for another reason (exit $status)"
exit 1
