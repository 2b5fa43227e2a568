#!/usr/bin/env bash
# RTL that takes CTRL.RUN at the interpolator's take, a slot ahead of the sweep, must fail each RUN run of the
# top testbench on its frame rule, and the RTL as it stands must pass the same runs, at both lane counts.
set -u
work=build/cases/top_run_at_take
rm -rf "$work"
mkdir -p "$work"
patch=tests/cases/rtl_run_at_take.patch
status=0
while read -r run message; do
  name=$(echo "$run" | tr -d '+' | tr '=' '-')
  for design in bws_top bws_top_2lane; do
    SIM_WORK=$work/$design/$name/clean tools/sim.sh "$design" "$run" > "$work/$design.$name.clean.log" 2>&1
    SIM_RTL_PATCH=$patch SIM_WORK=$work/$design/$name/patched tools/sim.sh "$design" "$run" \
      > "$work/$design.$name.patched.log" 2>&1
    clean=$(grep -c "^PASS $design $run$" "$work/$design.$name.clean.log")
    failed=$(grep -c "^FAIL $design $run " "$work/$design.$name.patched.log")
    caught=$(grep -c "$message" "$work/$design/$name/patched/$name.log" 2>/dev/null)
    echo "$design $run: passed $clean of 1 on the RTL, failed $failed of 1 with the patch, $caught times on '$message'"
    [ "$clean" -eq 1 ] && [ "$failed" -eq 1 ] && [ "${caught:-0}" -gt 0 ] || status=1
  done
done <<'LIST'
+test=run_stop frame 5 of slice 5 has [0-9]* non-zero bytes, but CTRL.RUN was 0 when its sweep started
+test=run_restart frame 8 of slice 5 has [0-9]* non-zero bytes, but no sweep has reseeded all eight sets since
+test=run_bring_up frame 3 of slice [0-7] is all zero, but CTRL.RUN was 1 when the sweep that reseeded all eight
LIST
if [ "$status" -eq 0 ]; then
  echo "PASS: every RUN run passed on the RTL and failed on its frame rule with RUN taken at the take"
else
  echo "FAIL: a RUN run failed on the RTL or did not fail on its frame rule with RUN taken at the take"
fi
exit $status
