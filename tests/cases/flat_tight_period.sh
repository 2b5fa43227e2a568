#!/usr/bin/env bash
# The flat timing check must pass the two-level stand-in at 1 ns and fail it at a 400 ps core_clk period.
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

flat() {
  local case=$work/$1
  CHECKS=timing MODE=func CORNER=slow WORK=$case/work TOP_NETLIST=$case/top.v SLICE_NETLIST=$case/slice.v \
    TOP_SPEF=$case/top.spef SLICE_SPEF=$case/slice.spef SDC=$case/func.sdc \
    ${STA:-sta} -no_init -no_splash -exit scripts/flat_timing.tcl > "$case.log" 2>&1
}

python3 tests/cases/flat_toy.py "$work/good" || exit 1
python3 tests/cases/flat_toy.py "$work/tight" --period 400 || exit 1
flat good
good_status=$?
flat tight
tight_status=$?
grep -h "^flat" "$work/good.log" "$work/tight.log" | grep -v "boundary\|worst paths"

if [ "$good_status" -ne 0 ]; then
  echo "FAIL: the check failed the stand-in at 1 ns (exit $good_status)"
  exit 1
fi
if [ "$tight_status" -ne 0 ] && grep -q "miss: core_clk setup slack -" "$work/tight.log"; then
  echo "PASS: the check failed on the 400 ps period (exit $tight_status)"
  exit 0
fi
echo "FAIL: the check passed a 400 ps period or failed for another reason (exit $tight_status)"
exit 1
