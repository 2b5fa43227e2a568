#!/usr/bin/env bash
# The instance check must fail a slice instance once the top's drop over it is five times the signed-off one.
# It works on a copy of the signed-off voltage files, so it needs both levels' sign-off runs.
set -u
cd "$(dirname "$0")/../.."
top=${SIGNOFF_TOP:-build/signoff/bws_top}/ir
slice=${SIGNOFF_SLICE:-build/signoff/bws_slice}/ir
def=${TOP_DEF:-build/bws_top/final.def}
lef=${SLICE_LEF:-build/bws_slice/views/bws_slice.lef}
instance=u_slice_6
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# copies of the voltage files and solver reports
mkdir -p "$work/top" "$work/hot" "$work/slice"
for net in VDD VSS; do
  for file in "$top/$net.voltage.csv" "$top/$net.log" "$slice/$net.voltage.csv" "$slice/$net.log"; do
    if [ ! -f "$file" ]; then
      echo "FAIL: no $file to copy"
      exit 1
    fi
  done
  cp "$top/$net.voltage.csv" "$top/$net.log" "$work/top/"
  cp "$top/$net.voltage.csv" "$top/$net.log" "$work/hot/"
  cp "$slice/$net.voltage.csv" "$slice/$net.log" "$work/slice/"
done

# the top's VDD row of the instance, its drop five times as large
volts=$(sed -n 's/^Supply voltage *: *\([^ ]*\) V.*/\1/p' "$work/top/VDD.log")
awk -F, -v OFS=, -v name="$instance" -v volts="$volts" \
  '$1 == name { $6 = sprintf("%.6f", volts - 5 * (volts - $6)); hits++ } { print } END { exit hits != 1 }' \
  "$work/top/VDD.voltage.csv" > "$work/hot/VDD.voltage.csv"
if [ $? -ne 0 ] || cmp -s "$work/top/VDD.voltage.csv" "$work/hot/VDD.voltage.csv"; then
  echo "FAIL: no single VDD row of $instance to scale"
  exit 1
fi

python3 scripts/ir_instances.py --top "$work/top" --slice "$work/slice" --def "$def" --lef "$lef" > "$work/good.log" 2>&1
good_status=$?
python3 scripts/ir_instances.py --top "$work/hot" --slice "$work/slice" --def "$def" --lef "$lef" > "$work/hot.log" 2>&1
hot_status=$?
grep -h "^$instance \|PASS\|FAIL\|cannot" "$work/good.log" "$work/hot.log"

if ! grep -q "^$instance *VDD .*%  within " "$work/good.log"; then
  echo "FAIL: $instance was not within the limit on the copied files (exit $good_status)"
  exit 1
fi
if [ "$hot_status" -ne 0 ] && grep -q "^$instance *VDD .*%  over " "$work/hot.log" \
  && [ "$(grep -c "%  over " "$work/hot.log")" -eq 1 ] && grep -q "FAIL, $instance VDD over" "$work/hot.log"; then
  echo "PASS: the check failed $instance on VDD alone (exit $hot_status)"
  exit 0
fi
echo "FAIL: the check passed the scaled instance or failed for another reason (exit $hot_status)"
exit 1
