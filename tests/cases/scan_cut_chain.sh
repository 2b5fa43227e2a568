#!/usr/bin/env bash
# The scan shift check must fail when the scan input of a flop halfway along chain 1 is left open.
# usage: tests/cases/scan_cut_chain.sh [NETLIST CHAINS], by default the small slice netlist
set -u
netlist=${1:-tests/cases/scan_small.v}
chains=${2:-tests/cases/scan_small_chains.txt}
work=build/simscripts/cases/scan_cut_chain
mkdir -p "$work"

if ! SIM_WORK=$work/good tools/scan_shift.sh bws_slice "$netlist" "$chains" > "$work/good.log" 2>&1; then
  cat "$work/good.log"
  echo "FAIL: the netlist before the cut does not pass, so the case shows nothing"
  exit 1
fi

position=$(awk '$1 == 1 {print int($2 / 2)}' "$chains")
python3 scripts/scan_mutate.py "$netlist" "$work/cut.v" --cut 1 "${position:-0}" || exit 1
SIM_WORK=$work/bad tools/scan_shift.sh bws_slice "$work/cut.v" "$chains" > "$work/bad.log" 2>&1
status=$?
grep "^chain\|^SCAN" "$work/bad.log"
if [ "$status" -ne 0 ] && grep -q "^chain 1: FAIL.*X or Z in every compared cycle" "$work/bad.log" \
   && ! grep "^chain" "$work/bad.log" | grep -v "^chain 1:" | grep -q FAIL; then
  echo "PASS: the check failed on the cut chain 1 alone (exit $status)"
  exit 0
fi
echo "FAIL: the check passed the cut chain or failed for another reason (exit $status)"
exit 1
