#!/usr/bin/env bash
# The scan shift check must fail when the second flops of chains 0 and 2 exchange their scan inputs.
# usage: tests/cases/scan_swapped_links.sh [NETLIST CHAINS], by default the small slice netlist
set -u
netlist=${1:-tests/cases/scan_small.v}
chains=${2:-tests/cases/scan_small_chains.txt}
work=build/simscripts/cases/scan_swapped_links
mkdir -p "$work"

if ! SIM_WORK=$work/good tools/scan_shift.sh bws_slice "$netlist" "$chains" > "$work/good.log" 2>&1; then
  cat "$work/good.log"
  echo "FAIL: the netlist before the swap does not pass, so the case shows nothing"
  exit 1
fi

python3 scripts/scan_mutate.py "$netlist" "$work/swapped.v" --swap 0 2 1 || exit 1
SIM_WORK=$work/bad tools/scan_shift.sh bws_slice "$work/swapped.v" "$chains" > "$work/bad.log" 2>&1
status=$?
grep "^chain\|^SCAN" "$work/bad.log"
if [ "$status" -ne 0 ] && grep -q "^chain 0: FAIL.*follows scan_in\[2\].*crosses to another port" "$work/bad.log" \
   && grep -q "^chain 2: FAIL.*follows scan_in\[0\].*crosses to another port" "$work/bad.log"; then
  echo "PASS: the check found chains 0 and 2 crossed (exit $status)"
  exit 0
fi
echo "FAIL: the check passed the swapped links or failed for another reason (exit $status)"
exit 1
