#!/usr/bin/env bash
# The scan shift check must fail when the chain listing gives chain 1 one flop more than the netlist holds.
# usage: tests/cases/scan_wrong_length.sh [NETLIST CHAINS], by default the small slice netlist and
# tests/cases/scan_small_wrong_length.txt; with arguments the wrong listing is made from CHAINS
set -u
netlist=${1:-tests/cases/scan_small.v}
chains=${2:-tests/cases/scan_small_chains.txt}
work=build/simscripts/cases/scan_wrong_length
mkdir -p "$work"
if [ $# -ge 2 ]; then
  wrong=$work/wrong_length.txt
  awk '$1 == 1 {$2 = $2 + 1} {print}' "$chains" > "$wrong"
else
  wrong=tests/cases/scan_small_wrong_length.txt
fi

if ! SIM_WORK=$work/good tools/scan_shift.sh bws_slice "$netlist" "$chains" > "$work/good.log" 2>&1; then
  cat "$work/good.log"
  echo "FAIL: the netlist does not pass with its own listing, so the case shows nothing"
  exit 1
fi

SIM_WORK=$work/bad tools/scan_shift.sh bws_slice "$netlist" "$wrong" > "$work/bad.log" 2>&1
status=$?
grep "^chain\|^SCAN" "$work/bad.log"
if [ "$status" -ne 0 ] && grep -q "^chain 1: FAIL.*the chain is 1 shorter than listed" "$work/bad.log"; then
  echo "PASS: the check found chain 1 one flop shorter than listed (exit $status)"
  exit 0
fi
echo "FAIL: the check passed the wrong length or failed for another reason (exit $status)"
exit 1
