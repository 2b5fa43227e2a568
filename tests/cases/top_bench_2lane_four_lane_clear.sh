#!/usr/bin/env bash
# The top bench's handover run at LANES = 2 must fail when its attitude clear keeps the four-lane edge, which
# lands before the two-lane take and restarts the sums one slot early. The same copy passes at four lanes.
set -u
work=build/cases/top_bench_2lane_four_lane_clear
rm -rf "$work"
mkdir -p "$work"
BENCH_PATCH=tests/cases/top_bench_four_lane_clear.patch tools/bench_case.sh bws_top_2lane "$work/two_lane" +test=handover \
  > "$work/two_lane.log" 2>&1
BENCH_PATCH=tests/cases/top_bench_four_lane_clear.patch tools/bench_case.sh bws_top "$work/four_lane" +test=handover \
  > "$work/four_lane.log" 2>&1
cat "$work/two_lane.log" "$work/four_lane.log"
if grep -q "^FAIL bws_top_2lane +test=handover.*ERROR cycle [0-9]*: link [0-9]* byte" "$work/two_lane.log" \
   && grep -q "^PASS bws_top +test=handover" "$work/four_lane.log"; then
  echo "PASS: the two-lane handover run failed on the link compare with the four-lane clear"
  exit 0
fi
echo "FAIL: the two-lane handover run did not fail on the link compare with the four-lane clear"
exit 1
