#!/usr/bin/env bash
# The power report must refuse the dump of another stage, since the routed slice has buffers and tree nets that
# the placed netlist lacks.
# usage: PNR=... tests/cases/power_stale_vcd.sh
set -u
pnr=${PNR:?PNR must name the layout tool}
power=build/bws_slice/power
work=build/cases/power_stale_vcd
mkdir -p "$work"
for stage in 4_place final; do
  if [ ! -f "build/bws_slice/$stage.odb" ]; then
    echo "FAIL: no build/bws_slice/$stage.odb, so the case shows nothing"
    exit 1
  fi
done

if ! PNR=$pnr tools/power_vcd.sh bws_slice 4_place > "$work/vcd.log" 2>&1 \
   || ! DESIGN=bws_slice STAGE=4_place VCD=$power/4_place.vcd VCD_SCOPE=bws_slice_tb/dut \
        "$pnr" -exit flow/power_report.tcl > "$work/good.log" 2>&1; then
  tail -5 "$work/vcd.log" "$work/good.log"
  echo "FAIL: the placed stage with its own dump does not pass, so the case shows nothing"
  exit 1
fi

DESIGN=bws_slice STAGE=final VCD=$power/4_place.vcd VCD_SCOPE=bws_slice_tb/dut \
  "$pnr" -exit flow/power_report.tcl > "$work/bad.log" 2>&1
status=$?
grep "power: " "$work/bad.log"
if [ "$status" -ne 0 ] && grep -q "pins have no activity of their own" "$work/bad.log" && ! grep -q "^power: final" "$work/bad.log"; then
  echo "PASS: the report refused the placed stage's dump on the routed slice (exit $status)"
  exit 0
fi
echo "FAIL: the report took the placed stage's dump on the routed slice or failed for another reason (exit $status)"
exit 1
