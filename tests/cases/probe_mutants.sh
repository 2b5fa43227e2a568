#!/usr/bin/env bash
# The slice's two surviving mutants, as RTL patches: the slice testbench alone passes every run with each, as
# sign-off's mutant check found, and the probes make every run fail, at both lane counts.
set -u
work=build/cases/probe_mutants
rm -rf "$work"
mkdir -p "$work"
status=0
while read -r patch message; do
  name=$(basename "$patch" .patch)
  for design in bws_slice bws_slice_2lane; do
    SIM_RTL_PATCH=$patch SIM_WORK=$work/$name/$design/bench tools/sim.sh "$design" > "$work/$name.$design.bench.log" 2>&1
    SIM_RTL_PATCH=$patch SIM_WORK=$work/$name/$design/probe SIM_EXTRA_FILES=tb/bws_slice_probes.sv \
      tools/sim.sh "$design" > "$work/$name.$design.probe.log" 2>&1
    bench_passed=$(grep -c "^PASS $design" "$work/$name.$design.bench.log")
    probe_failed=$(grep -l "$message" "$work/$name/$design/probe"/test-*.log 2>/dev/null | wc -l)
    echo "$name $design: bench alone passed $bench_passed of 9 runs, with the probes $probe_failed of 9 failed on '$message'"
    [ "$bench_passed" -eq 9 ] && [ "$probe_failed" -eq 9 ] || status=1
  done
done <<'LIST'
tests/cases/cal_gate_clock_inverted.patch gated clock rises while core_clk is low
tests/cases/position_enable_stuck.patch enabled with no prefetch or table access due
LIST
if [ "$status" -eq 0 ]; then
  echo "PASS: each mutant passed the bench alone and failed every run with the probes"
else
  echo "FAIL: a mutant did not pass the bench alone or did not fail every run with the probes"
fi
exit $status
