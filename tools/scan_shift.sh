#!/usr/bin/env bash
# shifts a pseudo-random pattern through every scan chain of a gate-level netlist in the simulator
set -uo pipefail
if [ $# -lt 3 ]; then
  echo "usage: $0 LEVEL NETLIST CHAINS [SLICE_NETLIST]"
  exit 2
fi
level=$1
netlist=$2
chains=$3
sim=${SIM:-poppy}
work=${SIM_WORK:-build/simscripts/$level/scan_shift}
start=$SECONDS

fail() {
  echo "$1"
  echo "SCAN FAIL $level: the check did not run"
  exit 1
}

case $level in
  bws_slice | bws_slice_2lane)
    top=scan_shift_slice_tb
    netlists=("$netlist")
    ;;
  bws_top | bws_top_2lane)
    top=scan_shift_top_tb
    # the slices run from the routed slice netlist, or the placed one until routing has run
    slice=${4:-}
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
for file in "${netlists[@]}" "$chains"; do
  [ -f "$file" ] || fail "missing file $file"
done
command -v "$sim" > /dev/null || fail "simulator $sim not found"
mkdir -p "$work"

plusargs=$(python3 scripts/scan_chains.py --level "${level%_2lane}" --netlist "$netlist" "$chains") \
  || fail "chain listing $chains is not usable"
python3 scripts/scan_cell_models.py --out "$work/cells.v" --models tb/macro_models/*.sv -- "${netlists[@]}" \
  || fail "no cell models"

{
  echo "$work/cells.v"
  ls tb/macro_models/*.sv
  printf '%s\n' "${netlists[@]}"
  echo tb/scan_shift_tb.sv
} > "$work/files.f"

log=$work/scan_shift.log
threads=${SIM_THREADS:-1}
# shellcheck disable=SC2086
timeout "${SIM_TIMEOUT:-3600}" "$sim" sim -f "$work/files.f" --top "$top" --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" $plusargs > "$log" 2>&1
status=$?
grep -E '^(chain [0-9]+:|SCAN )' "$log"
elapsed=$((SECONDS - start))
last=$(grep -E '^SCAN ' "$log" | tail -1)
if [ "$status" -eq 0 ] && [[ $last == "SCAN PASS"* ]] && ! grep -q '^chain [0-9]*: FAIL' "$log"; then
  echo "scan shift $level: PASS in $elapsed s ($log)"
  exit 0
fi
if [ -z "$last" ]; then
  tail -20 "$log"
fi
echo "scan shift $level: FAIL, simulator exit $status, $elapsed s ($log)"
exit 1
