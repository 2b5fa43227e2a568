#!/usr/bin/env bash
# CTRL.RUN taken at the interpolator's take instead of at the sweep start, as an RTL patch: run_edges must fail
# on it at both lane counts with the messages of a stop after the take, a restart without a full reseed and a
# bring-up with RUN set after the take, and pass on the RTL.
set -u
work=build/cases/slice_run_at_take
rm -rf "$work"
mkdir -p "$work"
status=0
for design in bws_slice bws_slice_2lane; do
  SIM_WORK=$work/$design/rtl tools/sim.sh "$design" +test=run_edges > "$work/$design.rtl.log" 2>&1
  SIM_RTL_PATCH=tests/cases/rtl_run_at_take.patch SIM_WORK=$work/$design/patched \
    tools/sim.sh "$design" +test=run_edges > "$work/$design.patched.log" 2>&1
  log=$work/$design/patched/test-run_edges.log
  missing=0
  while read -r message; do
    if ! grep -q "BENCH FAIL: cycle [0-9]*: sweep started at edge [0-9]* sent [0-9]* $message" "$log" 2>/dev/null; then
      echo "$design: the patched run has no '$message'"
      missing=$((missing + 1))
    fi
  done <<'LIST'
enabled weights with RUN 0 after that edge, expected none
enabled weights with RUN 1, reseed [0-9a-f]* and no enable memory, expected none
enabled weights with RUN 1 after that edge and a full reseed, expected
LIST
  rtl=$(grep -c "^PASS $design +test=run_edges" "$work/$design.rtl.log")
  patched=$(grep -c "^FAIL $design +test=run_edges" "$work/$design.patched.log")
  echo "$design: run_edges passed $rtl of 1 on the RTL, failed $patched of 1 patched, $((3 - missing)) of 3 messages seen"
  [ "$rtl" -eq 1 ] && [ "$patched" -eq 1 ] && [ "$missing" -eq 0 ] || status=1
done
if [ "$status" -eq 0 ]; then
  echo "PASS: run_edges failed on RUN taken at the take and passed on the RTL at both lane counts"
else
  echo "FAIL: run_edges did not fail on RUN taken at the take with its messages, or did not pass on the RTL"
fi
exit $status
