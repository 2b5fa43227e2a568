#!/usr/bin/env bash
# The derivative top's drop check must fail when its limit lies below the drop that it finds. It reads the
# routed top and the virus window that make power-top-2lane wrote, and writes into a folder of its own.
set -u
cd "$(dirname "$0")/../.."
for file in build/bws_top_2lane/final.odb build/bws_top_2lane/power/final.vcd build/signoff/bws_slice_2lane/report.json; do
  [ -f "$file" ] || { echo "FAIL: no $file to read"; exit 1; }
done
work=build/cases/ir_top_over_limit
rm -rf "$work"
mkdir -p "$work"
DESIGN=bws_top_2lane BUILD_DIR_IR=$work IR_LIMIT_PCT=0.5 SLICE_REPORT=build/signoff/bws_slice_2lane/report.json \
  VCD=build/bws_top_2lane/power/final.vcd VCD_SCOPE=bws_top_tb/dut ${PNR:-laypnr} -exit flow/ir_report.tcl > "$work/run.log" 2>&1
result=$?
grep "^ir:" "$work/run.log"
if [ "$result" -ne 0 ] && grep -q "^ir: VDD .*against 0.50 %: FAIL" "$work/run.log"; then
  echo "PASS: the drop check failed against a limit of 0.5%"
  exit 0
fi
echo "FAIL: the drop check did not fail against a limit of 0.5%"
exit 1
