#!/usr/bin/env bash
# The block power check must fail once the block draws more than its goal, and on a power log whose block line
# it can't read. It works on copies of the derivative's slice sign-off report and the top's power log.
set -u
cd "$(dirname "$0")/../.."
report=${SLICE_REPORT:-build/signoff/bws_slice_2lane/report.json}
log=${TOP_POWER_LOG:-build/bws_top_2lane/power/final.log}
for file in "$report" "$log"; do
  [ -f "$file" ] || { echo "FAIL: no $file to read"; exit 1; }
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# a goal 1 mW below what the block draws
block=$(python3 scripts/block_power.py --slice-report "$report" --top-log "$log" --limit 1e9 | sed -n 's/.* make \([0-9.]*\) mW .*/\1/p')
[ -n "$block" ] || { echo "FAIL: the check gave no block figure on the built files"; exit 1; }
low=$(python3 -c "import sys; print(float(sys.argv[1]) - 1.0)" "$block")
if python3 scripts/block_power.py --slice-report "$report" --top-log "$log" --limit "$low"; then
  echo "FAIL: the check passed a block of $block mW against a goal of $low mW"
  status=1
else
  echo "PASS: the check failed a block of $block mW against a goal of $low mW"
fi

# the block line cut short
sed 's/^\(power: final blocks [0-9.]*\) mW in .*/\1/' "$log" > "$work/cut.log"
if python3 scripts/block_power.py --slice-report "$report" --top-log "$work/cut.log" --limit 1e9; then
  echo "FAIL: the check passed a log whose block line it can't read"
  status=1
else
  echo "PASS: the check failed a log whose block line it can't read"
fi
exit $status
