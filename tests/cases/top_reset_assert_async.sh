#!/usr/bin/env bash
# RTL whose reset synchronizers assert at once resets the core registers at the 1st core_clk edge and the
# slices at the 4th, which the ports show. The top testbench's reset_ports run must fail on link_valid falling
# early in mid-frame, and pass on the RTL as it stands, at both lane counts.
set -u
work=build/cases/top_reset_assert_async
rm -rf "$work"
mkdir -p "$work"
patch=tests/cases/rtl_reset_assert_async.patch
message="core reset at phase [0-5] for [0-9]* cycles in mid-frame: link_valid low after core_clk edge 7"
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
  echo "PASS: reset_ports passed on the RTL and failed on link_valid falling early with the reset asserted at once"
else
  echo "FAIL: reset_ports failed on the RTL or did not fail on link_valid falling early with the reset asserted at once"
fi
exit $status
