#!/bin/bash
# rebuilds both levels to GDS, signs off each level and runs the project's own checks, one line each
set -uo pipefail
cd "$(dirname "$0")/.."

status_dir=build/signoff_checks
rm -rf "$status_dir"
mkdir -p "$status_dir"
jobs=${SIGNOFF_JOBS:-4}
threads=${THREADS:-4}
signoff_args=${SIGNOFF_ARGS:-}

run_check() {
  local name=$1
  shift
  local log=$status_dir/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" > "$status_dir/$name.status"
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:" > "$status_dir/$name.status"
    tail -25 "$log" | sed 's/^/    /' >> "$status_dir/$name.status"
  fi
  cat "$status_dir/$name.status"
}
passed() {
  grep -q '^PASS' "$status_dir/$1.status"
}

# layouts, views and pictures of both levels
run_check layout make macro-views gds-slice abstract-slice gds-top final-picture-bws_slice final-picture-bws_top \
  THREADS="$threads" LAYOUT_THREADS="$threads"
if ! passed layout; then
  echo "signoff: 0 passed, 1 failed"
  exit 1
fi

# the slice's sign-off must stand before the top's, whose levels check reads it; flat timing reads both levels'
# extracted netlists and parasitics from their sign-off runs
run_check signoff_slice signoff run signoff/bws_slice.toml -j "$jobs" $signoff_args
{
  run_check signoff_top signoff run signoff/bws_top.toml -j "$jobs" $signoff_args
  run_check ir_hotspots_slice python3 scripts/ir_hotspots.py --level bws_slice build/signoff/bws_slice/ir
  run_check ir_hotspots_top python3 scripts/ir_hotspots.py --level bws_top build/signoff/bws_top/ir
  run_check ir_instances make ir-instances
  for mode in func shift; do
    for corner in slow fast; do
      run_check "flat_timing_${mode}_${corner}" make flat-timing MODE="$mode" CORNER="$corner" THREADS="$threads" &
    done
    wait
  done
} &

# own checks on the routed layouts
run_check floorplan_slice env DESIGN=bws_slice DEF=build/bws_slice/final.def openroad -exit scripts/check_floorplan.tcl
run_check floorplan_top env DESIGN=bws_top DEF=build/bws_top/final.def openroad -exit scripts/check_floorplan.tcl
run_check slvt make check-slvt
run_check reset_xcheck_slice make xcheck-slice THREADS="$threads"
run_check reset_xcheck_top make xcheck-top THREADS="$threads"
run_check scan_shift_slice make scan-shift-slice THREADS="$threads"
run_check scan_shift_top make scan-shift-top THREADS="$threads"
run_check lockstep_slice make lockstep-slice
wait

# hand-off views from the signed-off layouts, each read back
run_check handoff make handoff THREADS="$threads"

# some failing cases start from the sign-off's outputs or the hand-off
run_check failing_cases make check-cases

passed=$(cat "$status_dir"/*.status | grep -c '^PASS')
failed=$(cat "$status_dir"/*.status | grep -c '^FAIL')
echo
grep -h '^PASS\|^FAIL' "$status_dir"/*.status
for run in signoff_slice signoff_top; do
  grep -h "^SIGNOFF" "$status_dir/$run.log" 2>/dev/null | sed "s/^/$run: /"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
