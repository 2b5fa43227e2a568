#!/bin/bash
# rebuilds both products' levels to GDS, signs off each level and runs the project's own checks, one line each
set -uo pipefail
cd "$(dirname "$0")/.."

status_dir=build/signoff_checks
rm -rf "$status_dir"
mkdir -p "$status_dir"
jobs=${SIGNOFF_JOBS:-4}
threads=${THREADS:-4}
signoff_args=${SIGNOFF_ARGS:-}
# the derivative's sign-off arguments, as in SIGNOFF_ARGS_2LANE=--record for its first rows of the sign-off record
signoff_args_2lane=${SIGNOFF_ARGS_2LANE:-$signoff_args}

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

# layouts, views and pictures of both products' levels
run_check layout make macro-views gds-slice abstract-slice gds-top gds-slice-2lane abstract-slice-2lane gds-top-2lane \
  final-picture-bws_slice final-picture-bws_top final-picture-bws_slice_2lane final-picture-bws_top_2lane \
  THREADS="$threads" LAYOUT_THREADS="$threads"
if ! passed layout; then
  echo "signoff: 0 passed, 1 failed"
  exit 1
fi

# Sign-off and own checks of one product; check names of the derivative end in _2lane. The slice's sign-off must
# stand before the top's, whose levels check reads it, and flat timing reads both levels' extracted netlists and
# parasitics from their sign-off runs.
check_product() {
  local product=$1 suffix=$2
  local slice=bws_slice$suffix top=bws_top$suffix
  local args=$signoff_args
  [ "$product" = 2lane ] && args=$signoff_args_2lane
  run_check "signoff_slice$suffix" signoff run "signoff/$slice.toml" -j "$jobs" $args
  {
    run_check "signoff_top$suffix" signoff run "signoff/$top.toml" -j "$jobs" $args
    run_check "ir_hotspots_slice$suffix" python3 scripts/ir_hotspots.py --level "$slice" "build/signoff/$slice/ir"
    run_check "ir_hotspots_top$suffix" python3 scripts/ir_hotspots.py --level "$top" "build/signoff/$top/ir"
    run_check "ir_instances$suffix" make ir-instances PRODUCT="$product"
    for mode in func shift; do
      for corner in slow fast; do
        run_check "flat_timing_${mode}_${corner}$suffix" make flat-timing PRODUCT="$product" MODE="$mode" CORNER="$corner" \
          THREADS="$threads" &
      done
      wait
    done
  } &

  # own checks on the routed layouts
  run_check "floorplan_slice$suffix" env DESIGN="$slice" DEF="build/$slice/final.def" openroad -exit scripts/check_floorplan.tcl
  run_check "floorplan_top$suffix" env DESIGN="$top" DEF="build/$top/final.def" openroad -exit scripts/check_floorplan.tcl
  run_check "slvt$suffix" make check-slvt PRODUCT="$product"
  run_check "probe_slice$suffix" make "probe-slice${suffix/_/-}"
  run_check "probe_top$suffix" make "probe-top${suffix/_/-}"
  run_check "reset_xcheck_slice$suffix" make "xcheck-$slice" THREADS="$threads"
  run_check "reset_xcheck_top$suffix" make "xcheck-$top" THREADS="$threads"
  run_check "scan_shift_slice$suffix" make "scan-shift-$slice" THREADS="$threads"
  run_check "scan_shift_top$suffix" make "scan-shift-$top" THREADS="$threads"
  wait

  # hand-off views from the signed-off layouts, each read back
  run_check "handoff$suffix" make handoff PRODUCT="$product" THREADS="$threads"
}

check_product 4lane ""
check_product 2lane _2lane
run_check lockstep_slice make lockstep-slice

# some failing cases start from the sign-off's outputs or the hand-off
run_check failing_cases make check-cases

passed=$(cat "$status_dir"/*.status | grep -c '^PASS')
failed=$(cat "$status_dir"/*.status | grep -c '^FAIL')
echo
grep -h '^PASS\|^FAIL' "$status_dir"/*.status
for run in signoff_slice signoff_top signoff_slice_2lane signoff_top_2lane; do
  grep -h "^SIGNOFF" "$status_dir/$run.log" 2>/dev/null | sed "s/^/$run: /"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
