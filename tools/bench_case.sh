#!/usr/bin/env bash
# Runs bench runs of a design's RTL in the simulator on a changed copy of its testbench, for the failing cases.
# BENCH_PATCH patches the copy; BENCH_DEFINES (NAME=VALUE ...) redefines macros for the bench alone, after the RTL.
# usage: tools/bench_case.sh DESIGN WORK RUN...
set -uo pipefail
sim=${SIM:-poppy}
design_name=$1
work=$2
shift 2
design=designs/$design_name.json

fail() {
  echo "$1"
  echo "bench case: FAIL, the check did not run"
  exit 1
}

command -v "$sim" > /dev/null || fail "simulator $sim not found"
[ -f "$design" ] || fail "missing file $design"
[ $# -gt 0 ] || fail "no run given"
rm -rf "$work"
mkdir -p "$work"

# the bench files, the last one copied and patched
mapfile -t bench_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
bench=${bench_files[-1]}
unset 'bench_files[-1]'
cp "$bench" "$work/$(basename "$bench")"
if [ -n "${BENCH_PATCH:-}" ]; then
  patch --no-backup-if-mismatch "$work/$(basename "$bench")" < "$BENCH_PATCH" > "$work/patch.log" 2>&1 \
    || { cat "$work/patch.log"; fail "the patch $BENCH_PATCH does not apply"; }
fi
: > "$work/bench_defines.sv"
for define in ${BENCH_DEFINES:-}; do
  printf '`undef %s\n`define %s %s\n' "${define%%=*}" "${define%%=*}" "${define#*=}" >> "$work/bench_defines.sv"
done

{
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design"
  printf '%s\n' "${bench_files[@]}"
  echo "$work/bench_defines.sv"
  echo "$work/$(basename "$bench")"
  ls tb/macro_models/*.sv
  echo "-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
} > "$work/files.f"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
defines=()
for define in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' "$design"); do
  defines+=("-D$define")
done
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

for run in "$@"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  log=$work/$name.log
  # shellcheck disable=SC2086
  if "$sim" sim -f "$work/files.f" "${defines[@]}" --top "$top" --threads 1 $run +period_ns=$period > "$log" 2>&1 \
     && [ "$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -1)" = "BENCH PASS" ]; then
    echo "PASS $design_name $run"
  else
    echo "FAIL $design_name $run ($log): $(grep -m1 'ERROR\|BENCH FAIL' "$log")"
  fi
done
