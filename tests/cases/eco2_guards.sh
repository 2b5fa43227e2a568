#!/usr/bin/env bash
# The eco 2 stage must stop on each bad input: a start that is not release 2.0's slice, a used spare input left
# on its tie net, a resized register, a net to route that has wiring on M5, a global route with no room on M2 to
# M4, and a ground shape over a pin of a net to route.
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d -p "${TMPDIR:-/tmp}")
trap 'rm -rf "$work"' EXIT
failures=0
pnr=${PNR:?set PNR to the place-and-route command, as make check-cases does}
stage="DESIGN=bws_slice THREADS=4 BUILD_DIR=$work ECO_BASE=build/bws_slice ECO_PARASITICS=build/signoff/bws_slice/parasitics ECO2_PLAN=eco/eco2_spares.txt ECO2_BASE_HASHES=eco/eco2_base.sha256"

for fault in changed_base tied_input resized_cell held_layer overflow router_violations; do
  case $fault in
    changed_base) script=flow/eco2.tcl; expected="eco2: guard: build/bws_slice/final.odb is not release 2.0's slice" ;;
    tied_input) script=flow/eco2.tcl; expected="eco2: guard: used spare spare_17_2 input B is still on its tie net" ;;
    resized_cell) script=flow/eco2.tcl; expected="eco2: guard: cell .* changed from SDFHx1_ASAP7_75t_R" ;;
    held_layer) script=flow/eco2.tcl; expected="eco2: guard: net .* has wiring on M5, which must stay as drawn" ;;
    overflow) script=flow/eco2_route.tcl; expected="eco2_route: guard: the global route of the changed nets left overflow" ;;
    router_violations) script=flow/eco2_route.tcl; expected="eco2_route: guard: [0-9]* router violations left after one call" ;;
  esac
  if [ "$script" = flow/eco2_route.tcl ]; then
    env $stage "$pnr" -exit flow/eco2.tcl > "$work/edit.log" 2>&1 || { echo "FAIL: the stage failed without a fault"; tail -5 "$work/edit.log"; exit 1; }
  fi
  env $stage ECO2_FAULT=$fault "$pnr" -exit $script > "$work/$fault.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q "$expected" "$work/$fault.log"; then
    echo "PASS: the stage stopped on $fault (exit $status): $(grep -m1 "$expected" "$work/$fault.log")"
  else
    echo "FAIL: the stage passed $fault or stopped for another reason (exit $status)"
    tail -5 "$work/$fault.log"
    failures=1
  fi
done
exit $failures
