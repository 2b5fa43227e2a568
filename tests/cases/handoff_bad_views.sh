#!/usr/bin/env bash
# The hand-off read-back must fail a LEF with a renamed pin, a Liberty view of the wrong corner, a changed file,
# an SDC whose port delay moved by 5 ps, a top without the slice's timing view, and constraints with a
# mean-arrival delay that it cannot resolve.
set -u
cd "$(dirname "$0")/../.."
handoff=${1:-build/handoff}
from=${HANDOFF_FROM:-build}
python=${PYTHON_EXE:-python3}
platform=$FLOW_HOME/platforms/asap7
work=$(mktemp -d -p "$(dirname "$handoff")")
trap 'rm -rf "$work"' EXIT
failures=0

expect() {
  local case=$1 status=$2 pattern=$3 log=$4
  if [ "$status" -ne 0 ] && grep -q "$pattern" "$log"; then
    echo "PASS: the read-back failed on the $case case (exit $status)"
  else
    echo "FAIL: the read-back passed the $case case or failed for another reason (exit $status)"
    grep -v "^Warning" "$log" | tail -5
    failures=1
  fi
}

# bad copies share the good files by hard link, and each changed file is written anew
copy() {
  cp -al "$handoff" "$work/$1"
}

copy pin
rm "$work/pin/bws_slice/bws_slice.lef"
sed 's/^  PIN bc_addr\[0\]$/  PIN bc_addr_0/; s/^  END bc_addr\[0\]$/  END bc_addr_0/' "$handoff/bws_slice/bws_slice.lef" > "$work/pin/bws_slice/bws_slice.lef"
"$python" scripts/handoff_check.py --handoff "$work/pin" --from "$from" --tech-lef "$platform/lef/asap7_tech_1x_201209.lef" > "$work/pin.log" 2>&1
expect "renamed LEF pin" $? "bws_slice.lef pins differ from the netlist: missing \['bc_addr\[0\]'\]" "$work/pin.log"

copy corner
rm "$work/corner/bws_slice/bws_slice_slow.lib"
sed 's/^library (bws_slice_typical)/library (bws_slice_slow)/' "$handoff/bws_slice/bws_slice_typical.lib" > "$work/corner/bws_slice/bws_slice_slow.lib"
"$python" scripts/handoff_check.py --handoff "$work/corner" --from "$from" --tech-lef "$platform/lef/asap7_tech_1x_201209.lef" > "$work/corner.log" 2>&1
expect "typical view as slow" $? "bws_slice_slow.lib is characterized at 0.70 V" "$work/corner.log"

copy changed
rm "$work/changed/bws_top/bws_top_FF.spef"
{ cat "$handoff/bws_top/bws_top_FF.spef"; echo; } > "$work/changed/bws_top/bws_top_FF.spef"
HANDOFF=$work/changed HANDOFF_FROM=$from CHECKS=manifest bash scripts/handoff_check.sh > "$work/changed.log" 2>&1
expect "changed SPEF" $? "FAIL manifest" "$work/changed.log"

# At SS the slice's worst setup path is inside it, so only the port-by-port comparison sees the moved delay.
copy delay
rm "$work/delay/bws_slice/bws_slice_func_SS.sdc"
awk '/^set_input_delay -clock core_clk -max .* \{rst_n bc_\* sc_start\}/ { $5 = sprintf("%.3f", $5 + 5) } { print }' \
  "$handoff/bws_slice/bws_slice_func_SS.sdc" > "$work/delay/bws_slice/bws_slice_func_SS.sdc"
if cmp -s "$handoff/bws_slice/bws_slice_func_SS.sdc" "$work/delay/bws_slice/bws_slice_func_SS.sdc"; then
  echo "FAIL: the broadcast input delay was not moved"
  failures=1
else
  figure() {
    "$python" -c 'import json, sys; print(1000 * json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' \
      "$from/signoff/bws_slice/report.json" "$1"
  }
  DESIGN=bws_slice MODE=func CORNER=SS TOLERANCE_PS=0.05 SETUP_PS=$(figure setup_slack_func_SS_ns) \
    HOLD_PS=$(figure hold_slack_func_SS_ns) PORT_SLACKS=${handoff}_logs/port_slacks_bws_slice_func_SS.txt \
    LIBS="$(HANDOFF=$work/delay bash scripts/handoff_check.sh --libraries bws_slice SS)" \
    NETLIST=$work/delay/bws_slice/bws_slice.v SPEF=$work/delay/bws_slice/bws_slice_SS.spef \
    SDC=$work/delay/bws_slice/bws_slice_func_SS.sdc sta -no_init -no_splash -threads 1 -exit scripts/handoff_check.tcl > "$work/delay.log" 2>&1
  expect "delay moved by 5 ps" $? "port slacks differ, .* max " "$work/delay.log"
fi

# the top linked without the slice's timing view
libraries=$(HANDOFF=$handoff bash scripts/handoff_check.sh --libraries bws_top SS | tr ' ' '\n' | grep -v bws_slice_slow | tr '\n' ' ')
DESIGN=bws_top MODE=func CORNER=SS TOLERANCE_PS=0.05 SETUP_PS=0 HOLD_PS=0 LIBS="$libraries" \
  PORT_SLACKS=${handoff}_logs/port_slacks_bws_top_func_SS.txt NETLIST=$handoff/bws_top/bws_top.v \
  SPEF=$handoff/bws_top/bws_top_SS.spef SDC=$handoff/bws_top/bws_top_func_SS.sdc \
  sta -no_init -no_splash -threads 1 -exit scripts/handoff_check.tcl > "$work/view.log" 2>&1
expect "missing slice view" $? "8 instances have no Liberty cell, u_slice_0 first" "$work/view.log"

# a delay that names the mean arrival without -max or -min
sed 's/^set_input_delay {\*}\$outside -max 550 /set_input_delay {*}$outside 550 /' constraints/bws_slice_func.sdc > "$work/unresolved.sdc"
DESIGN=bws_slice MODE=func CORNER=SS SDC=$work/unresolved.sdc OUT=$work/unresolved_out.sdc \
  LIBS="$(HANDOFF=$work/delay bash scripts/handoff_check.sh --libraries bws_slice SS)" \
  ODB=$from/signoff/bws_slice/layout/final.odb SPEF=$handoff/bws_slice/bws_slice_SS.spef \
  openroad -no_init -no_splash -threads 1 -exit scripts/standalone_sdc.tcl > "$work/unresolved.log" 2>&1
expect "unresolved mean arrival" $? "no rule resolves 'set_input_delay {\*}\$outside 550" "$work/unresolved.log"

exit $failures
