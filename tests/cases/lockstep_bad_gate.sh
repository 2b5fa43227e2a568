#!/usr/bin/env bash
# The lockstep check must fail on a history gate held open, which costs power in the virus window, and on one
# held shut, which loses the forwarded sum three issues back.
set -u
work=build/cases/lockstep_bad_gate
rm -rf "$work"
status=0
for variant in open shut; do
  mkdir -p "$work/$variant"
  cp rtl/*.sv "$work/$variant/"
  value=$([ "$variant" = open ] && echo "1'b1" || echo "1'b0")
  sed -i "s/assign history_load = forward_next\[2\] | reset;/assign history_load = $value;/" "$work/$variant/bws_sweep_ctrl.sv"
  if ! grep -q "assign history_load = $value;" "$work/$variant/bws_sweep_ctrl.sv"; then
    echo "FAIL: the history enable was not found, so the $variant case shows nothing"
    exit 1
  fi
  LOCKSTEP_RTL=$work/$variant SIM_WORK=$work/$variant/run tools/lockstep.sh > "$work/$variant.log" 2>&1
  result=$?
  grep -h "mismatches\|virus-like\|^lockstep:" "$work/$variant.log" | head -4
  if [ "$result" -ne 0 ] && tail -1 "$work/$variant.log" | grep -q "LOCKSTEP FAIL"; then
    echo "PASS: the lockstep check failed with the history gate held $variant"
  else
    echo "FAIL: the lockstep check passed with the history gate held $variant"
    status=1
  fi
done
exit $status
