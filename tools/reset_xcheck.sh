#!/usr/bin/env bash
# four-state reset check of a gate-level netlist in the simulator: no control output may be X or Z after reset
set -uo pipefail
if [ $# -lt 2 ]; then
  echo "usage: $0 LEVEL NETLIST [SLICE_NETLIST]"
  exit 2
fi
level=$1
netlist=$2
sim=${SIM:-poppy}
work=${SIM_WORK:-build/simscripts/$level/reset_xcheck}
start=$SECONDS

fail() {
  echo "$1"
  echo "XCHECK FAIL $level: the check did not run"
  exit 1
}

case $level in
  bws_slice | bws_slice_2lane)
    top=reset_xcheck_slice_tb
    netlists=("$netlist")
    ;;
  bws_top | bws_top_2lane)
    top=reset_xcheck_top_tb
    # the slices run from the routed slice netlist, or the placed one until routing has run
    slice=${3:-}
    if [ -z "$slice" ]; then
      slice=build/${level/top/slice}/final.v
      [ -f "$slice" ] || slice=build/${level/top/slice}/4_place.v
    fi
    netlists=("$netlist" "$slice")
    echo "slice netlist: $slice"
    ;;
  *)
    fail "unknown level $level"
    ;;
esac
for file in "${netlists[@]}"; do
  [ -f "$file" ] || fail "missing file $file"
done
command -v "$sim" > /dev/null || fail "simulator $sim not found"
mkdir -p "$work"

python3 scripts/scan_cell_models.py --out "$work/cells.v" --models tb/macro_models/*.sv -- "${netlists[@]}" \
  || fail "no cell models"
{
  echo "$work/cells.v"
  ls tb/macro_models/*.sv
  printf '%s\n' "${netlists[@]}"
  echo tb/reset_xcheck_tb.sv
} > "$work/files.f"

log=$work/reset_xcheck.log
threads=${SIM_THREADS:-1}
timeout "${SIM_TIMEOUT:-3600}" "$sim" sim -f "$work/files.f" --top "$top" --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" \
  +cycles="${XCHECK_CYCLES:-200}" > "$log" 2>&1
status=$?
grep -E '^([a-z_, ]+: |note: |XCHECK )' "$log"
elapsed=$((SECONDS - start))
last=$(grep -E '^XCHECK ' "$log" | tail -1)
if [ "$status" -eq 0 ] && [[ $last == "XCHECK PASS"* ]]; then
  echo "reset xcheck $level: PASS in $elapsed s ($log)"
  exit 0
fi
if [ -z "$last" ]; then
  tail -20 "$log"
fi
echo "reset xcheck $level: FAIL, simulator exit $status, $elapsed s ($log)"
exit 1
