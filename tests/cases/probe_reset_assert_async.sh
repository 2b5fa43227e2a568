#!/usr/bin/env bash
# Reset synchronizers that assert at once on their input, as an RTL patch: with the probes bound, every top
# bench run at both lane counts must report both outputs of both synchronizers changing away from a rising
# clock edge, and on the RTL no run may report a message of the reset probe. The probe is judged by its own
# messages, so a run is counted on the RTL whether or not the bench passed it.
set -u
work=build/cases/probe_reset_assert_async
rm -rf "$work"
mkdir -p "$work"
extra="tb/bws_probes.sv tb/bws_top_probes.sv"
status=0
for design in bws_top bws_top_2lane; do
  SIM_WORK=$work/$design/rtl SIM_EXTRA_FILES="$extra" tools/sim.sh "$design" > "$work/$design.rtl.log" 2>&1
  SIM_RTL_PATCH=tests/cases/rtl_reset_assert_async.patch SIM_WORK=$work/$design/patched SIM_EXTRA_FILES="$extra" \
    tools/sim.sh "$design" > "$work/$design.patched.log" 2>&1
  runs=$(grep -c "^PASS $design\|^FAIL $design" "$work/$design.rtl.log")
  bench_passed=$(grep -c "^PASS $design" "$work/$design.rtl.log")
  clean=0
  for log in "$work/$design/rtl"/test-*.log; do
    grep -q "^BENCH " "$log" 2>/dev/null && ! grep -q "_rst_sync\.u_probe:" "$log" && clean=$((clean + 1))
  done
  caught=0
  for log in "$work/$design/patched"/test-*.log; do
    seen=0
    for sync in u_core_rst_sync u_ctl_rst_sync; do
      for output in rst_out_n rst_early_n; do
        grep -q "$sync\.u_probe: $output changed to 0 at [0-9.]* ns, not at a rising edge of clk" "$log" 2>/dev/null \
          && seen=$((seen + 1))
      done
    done
    [ "$seen" -eq 4 ] && caught=$((caught + 1))
  done
  echo "$design: on the RTL $clean of $runs runs without a reset probe message ($bench_passed passed the bench)," \
       "patched $caught of $runs runs caught at both outputs of both synchronizers"
  [ "$runs" -gt 0 ] && [ "$clean" -eq "$runs" ] && [ "$caught" -eq "$runs" ] || status=1
done
if [ "$status" -eq 0 ]; then
  echo "PASS: the reset probe caught the asynchronous assertion in every run and was silent on the RTL"
else
  echo "FAIL: the reset probe missed the asynchronous assertion in some run, or reported on the RTL"
fi
exit $status
