#!/usr/bin/env bash
# After eco 2 the floorplan check must hold the used spares to the plan: it must fail the eco slice read without
# the plan, and with a plan in which one used input is listed on another net.
set -u
cd "$(dirname "$0")/../.."
def=${1:-build/eco2/bws_slice/final.def}
plan=eco/eco2_spares.txt
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

sed 's/^\(0 17 spare_17_2 .* B=\)[^ ]*/\1_06762_/' "$plan" > "$work/wrong_net.txt"
if cmp -s "$plan" "$work/wrong_net.txt"; then
  echo "FAIL: the wrong_net case left $plan unchanged"
  exit 1
fi

for case in no_plan wrong_net; do
  case $case in
    no_plan) extra=""; expected="spare spare_17_2 input B is not held by spare_17_tie" ;;
    wrong_net) extra="SPARE_PLAN=$work/wrong_net.txt"; expected="used spare spare_17_2 pin B is on '_06761_', the plan has _06762_" ;;
  esac
  env $extra DEF="$def" DESIGN=bws_slice ${OPENROAD:-openroad} -exit scripts/check_floorplan.tcl > "$work/$case.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -qF "$expected" "$work/$case.log"; then
    echo "PASS: the check failed on the $case case (exit $status)"
  else
    echo "FAIL: the check passed the $case case or failed for another reason (exit $status)"
    grep "^check:\|^  " "$work/$case.log" | tail -5
    failures=1
  fi
done
exit $failures
