#!/usr/bin/env bash
# The scan shift check must refuse to run, and fail, on a chain listing with a line it cannot read.
set -u
work=build/simscripts/cases/scan_unparsed_listing
mkdir -p "$work"

SIM_WORK=$work tools/scan_shift.sh bws_slice tests/cases/scan_small.v tests/cases/scan_small_unparsed.txt \
  > "$work/bad.log" 2>&1
status=$?
cat "$work/bad.log"
if [ "$status" -ne 0 ] && grep -q "unparsed line" "$work/bad.log" && grep -q "^SCAN FAIL.*did not run" "$work/bad.log"; then
  echo "PASS: the check failed on the unreadable listing (exit $status)"
  exit 0
fi
echo "FAIL: the check ran on an unreadable listing or failed for another reason (exit $status)"
exit 1
