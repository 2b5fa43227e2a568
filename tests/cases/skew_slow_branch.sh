#!/usr/bin/env bash
# The skew check must pass the two-level stand-in and fail it once slice 5's clock takes four more buffers.
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

skew() {
  local case=$work/$1
  CHECKS=skew MODE=func CORNER=slow WORK=$case/work TOP_NETLIST=$case/top.v SLICE_NETLIST=$case/slice.v \
    TOP_SPEF=$case/top.spef SLICE_SPEF=$case/slice.spef SDC=$case/func.sdc \
    ${STA:-sta} -no_init -no_splash -exit scripts/flat_timing.tcl > "$case.log" 2>&1
}

python3 tests/cases/flat_toy.py "$work/good" || exit 1
python3 tests/cases/flat_toy.py "$work/detour" --slow-branch 5 || exit 1
skew good
good_status=$?
skew detour
detour_status=$?
grep -h "^skew\|^flat.*\(PASS\|FAIL\)" "$work/good.log" "$work/detour.log" | grep -v "u_slice_[0-46-7] "

if [ "$good_status" -ne 0 ]; then
  echo "FAIL: the check failed the balanced stand-in (exit $good_status)"
  exit 1
fi
if [ "$detour_status" -ne 0 ] && grep -q "miss: a port register.s clock arrives" "$work/detour.log"; then
  echo "PASS: the check failed on the slow clock branch (exit $detour_status)"
  exit 0
fi
echo "FAIL: the check passed the slow clock branch or failed for another reason (exit $detour_status)"
exit 1
