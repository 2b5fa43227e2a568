#!/usr/bin/env bash
# The reset X check must fail when the flop behind st_overrun loads its own QN, so that no reset reaches it.
# usage: tests/cases/xcheck_unreset_flop.sh [NETLIST [PORT]], by default the small slice netlist
set -u
netlist=${1:-tests/cases/scan_small.v}
port=${2:-st_overrun}
work=build/simscripts/cases/xcheck_unreset_flop
mkdir -p "$work"

if ! SIM_WORK=$work/good tools/reset_xcheck.sh bws_slice "$netlist" > "$work/good.log" 2>&1; then
  cat "$work/good.log"
  echo "FAIL: the netlist before the change does not pass, so the case shows nothing"
  exit 1
fi

python3 scripts/scan_mutate.py "$netlist" "$work/unreset.v" --unreset "$port" || exit 1
SIM_WORK=$work/bad tools/reset_xcheck.sh bws_slice "$work/unreset.v" > "$work/bad.log" 2>&1
status=$?
grep -v "^cell models" "$work/bad.log"
name=${port%%\[*}
if [ "$status" -ne 0 ] && grep -q "^$name: X or Z" "$work/bad.log" \
   && [ "$(grep -c '^[a-z_]*: X or Z' "$work/bad.log")" -eq 1 ]; then
  echo "PASS: the check found $port unknown after reset (exit $status)"
  exit 0
fi
echo "FAIL: the check passed the flop without reset or failed for another reason (exit $status)"
exit 1
