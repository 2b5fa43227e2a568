#!/usr/bin/env bash
# The patched top bench at LANES = 2 must fail when its attitude clear keeps the four-lane timing, which lands
# before the two-lane take and restarts the sums one slot early.
set -u
work=build/cases/top_bench_2lane_four_lane_clear
rm -rf "$work"
mkdir -p "$work"
python3 - tests/cases/top_bench_2lane.patch "$work/info_only.patch" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, *hunks = re.split(r"(?m)^(?=@@ )", text)
kept = [hunk for hunk in hunks if "ADDR_ATT_CLR" not in hunk]
if len(kept) != len(hunks) - 1:
    sys.exit("the clear's hunk was not found")
open(sys.argv[2], "w").write(head + "".join(kept))
PY
[ $? -eq 0 ] || { echo "FAIL: no patch without the clear's hunk, so the case shows nothing"; exit 1; }
PATCH_FILE=$work/info_only.patch SIM_WORK=$work/run tools/top_bench_2lane.sh > "$work/run.log" 2>&1
result=$?
grep -h "^FAIL\|^top bench" "$work/run.log" | head -4
if [ "$result" -ne 0 ] && grep -q "^FAIL rtl +test=handover.*link" "$work/run.log" && [ "$(grep -c '^PASS rtl' "$work/run.log")" -eq 6 ]; then
  echo "PASS: the check failed on the handover run alone, with the four-lane clear"
  exit 0
fi
echo "FAIL: the check did not fail on the handover run alone with the four-lane clear"
exit 1
