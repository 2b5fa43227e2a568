#!/usr/bin/env bash
# The placement check must reject a routed top in which one port buffer is moved onto another.
set -u
good=${1:-build/bws_top/final.def}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
bad=$work/overlap.def

first=$(grep -m1 -o "^    - input[0-9]* BUFx4_ASAP7_75t_R + [A-Z +]*PLACED ( [0-9]* [0-9]* ) [A-Z]* ;" "$good")
second=$(grep -m2 -o "^    - input[0-9]* BUFx4_ASAP7_75t_R + [A-Z +]*PLACED ( [0-9]* [0-9]* ) [A-Z]* ;" "$good" | tail -1)
if [ -z "$first" ] || [ "$first" = "$second" ]; then
  echo "FAIL: no two port buffers found in $good"
  exit 1
fi
location=$(sed -E 's/.*PLACED (\( [0-9]+ [0-9]+ \) [A-Z]+) ;/\1/' <<< "$first")
target=$(sed -E 's/^ *- ([^ ]+) .*/\1/' <<< "$second")
sed -E "s/^(    - $target BUFx4_ASAP7_75t_R \+ [A-Z +]*PLACED )\( [0-9]+ [0-9]+ \) [A-Z]+ ;/\1$location ;/" "$good" > "$bad"
if cmp -s "$good" "$bad"; then
  echo "FAIL: $target was not moved"
  exit 1
fi

make -s check-placement-bws_top DEF="$bad" > "$work/check.log" 2>&1
status=$?
grep "^check_placement" "$work/check.log"
if [ "$status" -ne 0 ] && grep -q "check_placement bws_top: FAIL" "$work/check.log"; then
  echo "PASS: the check failed on $target moved onto another port buffer (exit $status)"
  exit 0
fi
echo "FAIL: the check passed an overlap or failed for another reason (exit $status)"
exit 1
