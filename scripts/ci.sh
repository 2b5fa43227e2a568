#!/bin/bash
# runs every landing check and prints one result line per check, then the totals
set -uo pipefail
cd "$(dirname "$0")/.."

status_dir=build/ci
rm -rf "$status_dir"
mkdir -p "$status_dir"
jobs=${CI_JOBS:-4}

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


# function checks of both levels of both products run beside the flow
for design in bws_slice bws_top bws_slice_2lane bws_top_2lane; do
  run_check "function_${design#bws_}" signoff run "signoff/$design.toml" --only lock,design,bench,coverage,mutants -j "$jobs" \
    --out "build/signoff/ci_function_${design#bws_}" &
done

# the top bench failing when its lane count or its attitude clear's edge disagrees with the RTL's
run_check bench_lanes_check_fails bash tests/cases/bench_lane_mismatch.sh
run_check top_bench_clear_check_fails bash tests/cases/top_bench_2lane_four_lane_clear.sh

# both testbenches with the probes inside the design at both lane counts, and the probes catching the
# surviving mutants of sign-off's draws
for level in slice top slice-2lane top-2lane; do
  run_check "probe_${level/-/_}" make "probe-$level"
done
run_check probe_check_fails bash tests/cases/probe_mutants.sh

# release 2.3.1's take-time RUN and reset path as RTL patches, each failing the runs and the probe written for it
for case in slice_run_at_take slice_run_one_edge_late top_run_at_take top_ready_in_core_reset top_reset_assert_async \
  probe_reset_assert_async; do
  run_check "${case}_fails" bash "tests/cases/$case.sh"
done

# the slice RTL against release 2.1's in lockstep, and its check on a held gate
run_check lockstep_slice make lockstep-slice
run_check lockstep_check_fails bash tests/cases/lockstep_bad_gate.sh

# slice flow through placement, then its checks
run_check place_slice make place-slice macro-views
if grep -q '^PASS' "$status_dir/place_slice.status"; then
  run_check equivalence_slice make eq-slice-placed
  run_check early_slice signoff run signoff/bws_slice.toml --early build/bws_slice/4_place.def -j "$jobs" --out build/signoff/ci_early_slice
  run_check floorplan_slice make check-floorplan-slice
  run_check floorplan_check_fails bash tests/cases/check_floorplan_turned_macro.sh
fi
run_check synth_top make synth-top
if grep -q '^PASS' "$status_dir/synth_top.status"; then
  run_check early_top signoff run signoff/bws_top.toml --early build/bws_top/synth/bws_top.v -j "$jobs" --out build/signoff/ci_early_top
fi

# the derivative's slice through placement, its equivalence and floorplan checks
run_check place_slice_2lane make place-slice-2lane
if grep -q '^PASS' "$status_dir/place_slice_2lane.status"; then
  run_check equivalence_slice_2lane make eq-slice-2lane-placed
  run_check floorplan_slice_2lane make check-floorplan-slice-2lane
fi

# the derivative's levels from their synthesized netlists
for level in slice top; do
  run_check "synth_${level}_2lane" make "synth-$level-2lane"
  if grep -q '^PASS' "$status_dir/synth_${level}_2lane.status"; then
    run_check "early_${level}_2lane" signoff run "signoff/bws_${level}_2lane.toml" --early "build/bws_${level}_2lane/synth/bws_$level.v" \
      -j "$jobs" --out "build/signoff/ci_early_${level}_2lane"
  fi
done
wait

passed=$(cat "$status_dir"/*.status | grep -c '^PASS')
failed=$(cat "$status_dir"/*.status | grep -c '^FAIL')
echo
grep -h '^PASS\|^FAIL' "$status_dir"/*.status
echo "ci: $passed passed, $failed failed"
# a run in which no check reported is a failure too
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
