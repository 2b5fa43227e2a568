#!/usr/bin/env bash
# Each testbench built for one lane count must fail on its first INFO read of RTL built for the other.
set -u
work=build/cases/bench_lane_mismatch
rm -rf "$work"
mkdir -p "$work"
BENCH_DEFINES="BWS_LANES=4" tools/bench_case.sh bws_top_2lane "$work/top_bench4_rtl2" +test=workload +test=axi > "$work/runs.log" 2>&1
BENCH_DEFINES="BWS_LANES=2" tools/bench_case.sh bws_top "$work/top_bench2_rtl4" +test=workload +test=axi >> "$work/runs.log" 2>&1
BENCH_DEFINES="BWS_LANES=4" tools/bench_case.sh bws_slice_2lane "$work/slice_bench4_rtl2" +test=workload >> "$work/runs.log" 2>&1
BENCH_DEFINES="BWS_LANES=2" tools/bench_case.sh bws_slice "$work/slice_bench2_rtl4" +test=workload >> "$work/runs.log" 2>&1
cat "$work/runs.log"
top=$(grep -c "^FAIL bws_top.*ERROR cycle [0-9]*: read of 8c8c returned 0000000[24], expected 0000000[42]" "$work/runs.log")
slice=$(grep -c "^FAIL bws_slice.*BENCH FAIL: cycle [0-9]*: INFO reads 0000000[24], built for LANES [42]" "$work/runs.log")
if [ "$top" -eq 4 ] && [ "$slice" -eq 2 ]; then
  echo "PASS: all 6 runs failed on the first INFO read"
  exit 0
fi
echo "FAIL: $top of 4 top runs and $slice of 2 slice runs failed on the first INFO read"
exit 1
