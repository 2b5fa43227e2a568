#!/usr/bin/env bash
# every run of the top testbench at LANES = 2 in the simulator, on a copy of the bench with the two places patched
# where it assumes four lanes (tests/cases/top_bench_2lane.patch); RTL, or a routed top and slice netlist
set -uo pipefail
sim=${SIM:-poppy}
patch_file=${PATCH_FILE:-tests/cases/top_bench_2lane.patch}
work=${SIM_WORK:-build/bws_top_2lane/bench_patched}
design=designs/bws_top_2lane.json
top_netlist=${1:-}
slice_netlist=${2:-}

fail() {
  echo "$1"
  echo "top bench 2lane: FAIL, the check did not run"
  exit 1
}

command -v "$sim" > /dev/null || fail "simulator $sim not found"
for file in "$patch_file" "$design" tb/bws_top_tb.sv $top_netlist $slice_netlist; do
  [ -f "$file" ] || fail "missing file $file"
done
rm -rf "$work"
mkdir -p "$work"
cp tb/bws_top_tb.sv "$work/bws_top_tb.sv"
patch --no-backup-if-mismatch "$work/bws_top_tb.sv" < "$patch_file" > "$work/patch.log" 2>&1 || { cat "$work/patch.log"; fail "the patch does not apply"; }

# RTL from the design description, or the two netlists with the kit's cell models
platform=$FLOW_HOME/platforms/asap7
if [ -n "$top_netlist" ]; then
  [ -n "$slice_netlist" ] || fail "a top netlist needs the slice netlist too"
  python3 scripts/scan_cell_models.py --out "$work/cells.v" --models tb/macro_models/*.sv -- "$top_netlist" "$slice_netlist" \
    > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; fail "no cell models"; }
  printf '%s\n' "$work/cells.v" "$top_netlist" "$slice_netlist" > "$work/design.f"
  label=netlist
else
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$work/design.f"
  label=rtl
fi
{
  cat "$work/design.f"
  echo model/bws_model_pkg.sv
  echo model/bws_top_model_pkg.sv
  echo "$work/bws_top_tb.sv"
  ls tb/macro_models/*.sv
  [ "$label" = rtl ] && echo "-v $platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
} > "$work/files.f"
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
defines=()
for define in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' "$design"); do
  defines+=("-D$define")
done
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# the runs go side by side, at most BENCH_JOBS at once
jobs=${BENCH_JOBS:-4}
names=()
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  # shellcheck disable=SC2086
  {
    "$sim" sim -f "$work/files.f" "${defines[@]}" --top bws_top_tb --threads 1 $run +period_ns=$period > "$work/$name.log" 2>&1
    echo $? > "$work/$name.status"
  } &
done
wait

passed=0
failed=0
for index in "${!runs[@]}"; do
  run=${runs[$index]}
  name=${names[$index]}
  log=$work/$name.log
  if [ "$(cat "$work/$name.status" 2>/dev/null)" = 0 ] \
     && [ "$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -1)" = "BENCH PASS" ]; then
    echo "PASS $label $run"
    passed=$((passed + 1))
  else
    echo "FAIL $label $run ($log): $(grep -m1 'ERROR\|BENCH FAIL' "$log")"
    failed=$((failed + 1))
  fi
done
if [ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]; then
  echo "top bench 2lane: PASS on $label, $passed runs"
  exit 0
fi
echo "top bench 2lane: FAIL on $label, $passed passed, $failed failed"
exit 1
