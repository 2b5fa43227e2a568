#!/usr/bin/env bash
# The floorplan check must reject a routed top with a bump, or an M7 supply stripe, over the PLL keep-out.
set -u
good=${1:-build/bws_top/final.def}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# the first VDD bump moved to the middle of the keep-out, and an M7 stripe run across it
read -r keep_x keep_y < <(awk '/^DIEAREA/ {printf "%d %d\n", $7 / 3, $8 / 2}' "$good")
awk -v x="$keep_x" -v y="$keep_y" '
  /^PINS / { pins = 1 }
  /^END PINS/ { pins = 0 }
  pins && /\+ LAYER M9 / { m9 = 1 }
  pins && m9 && !moved && /\+ FIXED \(/ { sub(/\( [0-9-]+ [0-9-]+ \)/, "( " x " " y " )"); moved = 1 }
  { print }' "$good" > "$work/bump.def"
sed -E "0,/^( *\+ ROUTED M7 544 \+ SHAPE STRIPE .*)$/s//\1\n      NEW M7 544 + SHAPE STRIPE ( $keep_x $((keep_y - 30000)) ) ( $keep_x $((keep_y + 30000)) )/" "$good" > "$work/stripe.def"

for case in bump stripe; do
  if cmp -s "$good" "$work/$case.def"; then
    echo "FAIL: the $case case left $good unchanged"
    failures=1
    continue
  fi
  DEF=$work/$case.def DESIGN=bws_top ${OPENROAD:-openroad} -exit scripts/check_floorplan.tcl > "$work/$case.log" 2>&1
  status=$?
  case $case in
    bump) expected="bump of VDD over the PLL keep-out" ;;
    stripe) expected="supply net VDD has M7 wire over the PLL keep-out" ;;
  esac
  if [ "$status" -ne 0 ] && grep -q "$expected" "$work/$case.log"; then
    echo "PASS: the check failed on the $case case (exit $status)"
  else
    echo "FAIL: the check passed the $case case or failed for another reason (exit $status)"
    grep "^check:\|^  " "$work/$case.log"
    failures=1
  fi
done
exit $failures
