#!/usr/bin/env bash
# Runs every bench run of a level in the simulator, or the runs given after the level. SIM_EXTRA_FILES are
# compiled after the bench (the probes), and SIM_RTL_PATCH patches a copy of rtl/ for the failing cases.
set -uo pipefail
level=$1
shift
sim=${SIM:-poppy}
design=designs/$level.json
work=${SIM_WORK:-build/$level/sim}
rm -rf "$work"
mkdir -p "$work"

rtl=rtl
if [ -n "${SIM_RTL_PATCH:-}" ]; then
  rtl=$work/rtl
  cp -r rtl "$rtl"
  if ! patch -p1 -d "$work" --no-backup-if-mismatch < "$SIM_RTL_PATCH" > "$work/patch.log" 2>&1; then
    cat "$work/patch.log"
    echo "$level: the patch $SIM_RTL_PATCH does not apply"
    exit 1
  fi
fi
python3 - "$design" "$rtl" > "$work/files.f" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
for path in design["files"]:
    print(sys.argv[2] + path[len("rtl"):] if path.startswith("rtl/") else path)
for path in design["bench"]["files"]:
    print(path)
PY
for file in ${SIM_EXTRA_FILES:-}; do
  echo "$file" >> "$work/files.f"
done
ls tb/macro_models/*.sv >> "$work/files.f"
echo "-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$work/files.f"

if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
defines=()
for define in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' "$design"); do
  defines+=("-D$define")
done
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  log=$work/$name.log
  # shellcheck disable=SC2086
  if "$sim" sim -f "$work/files.f" "${defines[@]}" --top "$top" --threads 1 $run +period_ns=$period > "$log" 2>&1 \
     && [ "$(grep -v '^\s*$' "$log" | tail -1)" = "BENCH PASS" ]; then
    echo "PASS $level $run"
    passed=$((passed + 1))
  else
    echo "FAIL $level $run ($log)"
    failed=$((failed + 1))
  fi
done
echo "$level: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
