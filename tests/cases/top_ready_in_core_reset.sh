#!/usr/bin/env bash
# RTL with the reset path of release 2.3 takes AXI beats while the core logic is in reset. The top testbench's
# reset_ports run must fail on a held request taken before the core registers are out of the reset, and pass on
# the RTL as it stands, at both lane counts.
set -u
work=build/cases/top_ready_in_core_reset
rm -rf "$work"
mkdir -p "$work"
patch=tests/cases/rtl_reset_path_2p3.patch
message="core reset at phase [0-5] for [0-9]* cycles, request from ctl_clk edge [0-9]*: a held request was taken"
status=0
for design in bws_top bws_top_2lane; do
  SIM_WORK=$work/$design/clean tools/sim.sh "$design" +test=reset_ports > "$work/$design.clean.log" 2>&1
  SIM_RTL_PATCH=$patch SIM_WORK=$work/$design/patched tools/sim.sh "$design" +test=reset_ports \
    > "$work/$design.patched.log" 2>&1
  clean=$(grep -c "^PASS $design +test=reset_ports$" "$work/$design.clean.log")
  failed=$(grep -c "^FAIL $design +test=reset_ports " "$work/$design.patched.log")
  caught=$(grep -c "$message" "$work/$design/patched/test-reset_ports.log" 2>/dev/null)
  echo "$design +test=reset_ports: passed $clean of 1 on the RTL, failed $failed of 1 with the patch, $caught times on '$message'"
  [ "$clean" -eq 1 ] && [ "$failed" -eq 1 ] && [ "${caught:-0}" -gt 0 ] || status=1
done
if [ "$status" -eq 0 ]; then
  echo "PASS: reset_ports passed on the RTL and failed on a beat taken in the core reset with the old reset path"
else
  echo "FAIL: reset_ports failed on the RTL or did not fail on a beat taken in the core reset with the old reset path"
fi
exit $status
