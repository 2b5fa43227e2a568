#!/usr/bin/env bash
# The surviving mutants of sign-off's draws, as RTL patches: the testbench alone passes every run with each, as
# sign-off found, and with the probes bound in some run fails on the probe that the mutant breaks. The slice's
# survivors run under the slice testbench and the top's under the top testbench, at both lane counts.
set -u
work=build/cases/probe_mutants
rm -rf "$work"
mkdir -p "$work"
status=0
while read -r level patch message; do
  name=$(basename "$patch" .patch)
  extra=tb/bws_probes.sv
  [ "$level" = bws_top ] && extra="tb/bws_probes.sv tb/bws_top_probes.sv"
  for design in "$level" "${level}_2lane"; do
    SIM_RTL_PATCH=$patch SIM_WORK=$work/$name/$design/bench tools/sim.sh "$design" > "$work/$name.$design.bench.log" 2>&1
    SIM_RTL_PATCH=$patch SIM_WORK=$work/$name/$design/probe SIM_EXTRA_FILES="$extra" \
      tools/sim.sh "$design" > "$work/$name.$design.probe.log" 2>&1
    runs=$(grep -c "^PASS $design\|^FAIL $design" "$work/$name.$design.bench.log")
    bench_passed=$(grep -c "^PASS $design" "$work/$name.$design.bench.log")
    probe_failed=$(grep -l "$message" "$work/$name/$design/probe"/test-*.log 2>/dev/null | wc -l)
    echo "$name $design: the bench alone passed $bench_passed of $runs runs, with the probes $probe_failed failed on '$message'"
    [ "$runs" -gt 0 ] && [ "$bench_passed" -eq "$runs" ] && [ "$probe_failed" -gt 0 ] || status=1
  done
done <<'LIST'
bws_slice tests/cases/cal_gate_clock_inverted.patch gated clock rises while its clock is low
bws_slice tests/cases/position_enable_stuck.patch position or calibration SRAM enabled with no prefetch or table access due
bws_top tests/cases/weight_enable_in_reset.patch SRAM enable or prefetch register active while the reset acts
bws_top tests/cases/holding_read_repeated.patch weight SRAMs read 4 times between the frame's end and the swap
bws_top tests/cases/broadcast_data_reset.patch before the first request after a reset
bws_top tests/cases/prefetch_read_reset_lost.patch SRAM enable or prefetch register active while the reset acts
bws_top tests/cases/lane_middle_bit_stuck.patch of the first product stage, expected
bws_top tests/cases/preparation_reset_lost.patch preparation running between a core reset and the first accepted strobe
LIST
if [ "$status" -eq 0 ]; then
  echo "PASS: each mutant passed the testbench alone and failed a run with the probes"
else
  echo "FAIL: a mutant did not pass the testbench alone or no run failed on its probe"
fi
exit $status
