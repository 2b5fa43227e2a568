#!/usr/bin/env bash
# the slice RTL against release 2.1's, on the same inputs in the simulator, at both LANES values
set -uo pipefail
reference=${LOCKSTEP_REFERENCE:-tests/lockstep/reference}
rtl=${LOCKSTEP_RTL:-rtl}
work=${SIM_WORK:-build/bws_slice/lockstep}
sim=${SIM:-poppy}

fail() {
  echo "$1"
  echo "LOCKSTEP FAIL"
  exit 1
}

command -v "$sim" > /dev/null || fail "simulator $sim not found"
rm -rf "$work"
mkdir -p "$work"

# release 2.1's slice, every module renamed, beside the current one
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("designs/bws_slice.json"))["files"]))') \
  || fail "no source list in designs/bws_slice.json"
[ "${#sources[@]}" -gt 0 ] || fail "empty source list in designs/bws_slice.json"
for source in "${sources[@]}"; do
  [ -f "$reference/$(basename "$source")" ] || fail "no $reference/$(basename "$source")"
  [ -f "$rtl/$(basename "$source")" ] || fail "no $rtl/$(basename "$source")"
  echo "$reference/$(basename "$source")" >> "$work/files.f"
  echo "$rtl/$(basename "$source")" >> "$work/files.f"
done
ls tb/macro_models/*.sv >> "$work/files.f"
echo "-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$work/files.f"
echo tests/lockstep/lockstep_tb.sv >> "$work/files.f"

passed=0
failed=0
for lanes in 4 2; do
  for seed in 1 2 3; do
    log=$work/lanes${lanes}_seed${seed}.log
    timeout 600 "$sim" sim -f "$work/files.f" --top lockstep_tb --threads 1 -G LANES=$lanes +seed=$seed > "$log" 2>&1
    if [ "$(grep -v '^\s*$' "$log" | tail -1)" = "LOCKSTEP PASS" ]; then
      passed=$((passed + 1))
      echo "PASS lockstep LANES=$lanes seed $seed"
    else
      failed=$((failed + 1))
      echo "FAIL lockstep LANES=$lanes seed $seed ($log)"
    fi
    grep -E "^LANES|^forwards|^starts|virus-like" "$log" | sed 's/^/    /'
  done
done
echo "lockstep: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && echo "LOCKSTEP PASS" || echo "LOCKSTEP FAIL"
[ "$failed" -eq 0 ]
