#!/usr/bin/env bash
# gate-level virus run of a layout stage in the simulator, with a VCD of the design over the virus window
set -uo pipefail
if [ $# -ne 2 ]; then
  echo "usage: $0 LEVEL STAGE"
  exit 2
fi
level=$1
stage=$2
sim=${SIM:-poppy}
pnr=${PNR:-laypnr}
work=build/$level/power
start=$SECONDS

fail() {
  echo "$1"
  echo "POWER VCD FAIL $level $stage"
  exit 1
}

# The slice bench marks its window in virus_from_ns. The top bench only prints it, so its window is taken from a
# first run on the RTL.
window_plusarg=""
case $level in
  bws_slice | bws_slice_2lane)
    bench=bws_slice_tb
    window_define=""
    ;;
  bws_top | bws_top_2lane)
    bench=bws_top_tb
    window_define="-D POWER_WINDOW_FROM_PLUSARG"
    ;;
  *) fail "no virus window known for the bench of $level" ;;
esac
design=designs/$level.json
for file in "build/$level/$stage.odb" "$design" tools/power_window.sv flow/write_netlist.tcl; do
  [ -f "$file" ] || fail "missing file $file"
done
command -v "$sim" > /dev/null || fail "simulator $sim not found"
command -v "$pnr" > /dev/null || fail "layout tool $pnr not found"
mkdir -p "$work"

bench_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") \
  || fail "no bench files in $design"
extra_netlists=""
if [ "$bench" = bws_top_tb ]; then
  SIM=$sim tools/sim.sh "$level" +test=virus > "$work/bench.log" 2>&1 || { tail -5 "$work/bench.log"; fail "the top bench did not pass on the RTL"; }
  rtl_log=build/$level/sim/test-virus.log
fi
if [ "$bench" = bws_top_tb ]; then
  from_ns=$(grep -h '^FIGURE virus_from_ns' "$rtl_log" | awk '{ print $3 }')
  [ -n "$from_ns" ] || fail "no FIGURE virus_from_ns in $rtl_log"
  window_plusarg="+power_from_ns=$from_ns"
  extra_netlists=build/${level/top/slice}/final.v
  [ -f "$extra_netlists" ] || fail "missing file $extra_netlists"
fi

# netlist of the stage
netlist=$work/$stage.v
DESIGN=$level STAGE=$stage VERILOG=$netlist THREADS=${THREADS:-4} "$pnr" -exit flow/write_netlist.tcl \
  > "$work/$stage.netlist.log" 2>&1 || { tail -20 "$work/$stage.netlist.log"; fail "no netlist of $stage"; }
[ -s "$netlist" ] || fail "empty netlist $netlist"
netlist_seconds=$((SECONDS - start))

# The kit's cell models cover the RVT cells only and their zero-delay flip-flops race behind a clock tree, so
# the cells are modelled from their Liberty functions, as for the scan and reset checks.
python3 scripts/scan_cell_models.py --out "$work/$stage.cells.v" --models tb/macro_models/*.sv -- "$netlist" $extra_netlists \
  || fail "no cell models"

{
  echo "$work/$stage.cells.v"
  ls tb/macro_models/*.sv
  echo "$netlist"
  [ -n "$extra_netlists" ] && echo "$extra_netlists"
  echo "$bench_files"
  echo tools/power_window.sv
} > "$work/$stage.files.f"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
  || fail "no clock period in $design"

# virus run
full=$work/$stage.full.vcd
vcd=$work/$stage.vcd
log=$work/$stage.sim.log
rm -f "$full" "$vcd"
threads=${SIM_THREADS:-4}
timeout "${SIM_TIMEOUT:-600}" "$sim" sim -f "$work/$stage.files.f" --top "$bench" --top power_window \
  --timescale 1ns/1ps -nospecify -D POWER_BENCH="$bench" $window_define --threads "$threads" --build-threads "$threads" \
  +test=virus +period_ns="$period" +power_vcd="$full" $window_plusarg > "$log" 2>&1
status=$?
sim_seconds=$((SECONDS - start - netlist_seconds))
grep -E '^(power window|FIGURE virus|BENCH)' "$log"
[ "$status" -eq 0 ] || fail "simulator exit $status ($log)"
[ "$(grep -v '^\s*$' "$log" | tail -1)" = "BENCH PASS" ] || fail "the bench did not pass ($log)"
grep -q '^power window: dump to' "$log" || fail "the window did not close before the run ended ($log)"
if [ -n "$window_plusarg" ]; then
  # the netlist run must find its window where the RTL run did
  netlist_from=$(grep -h '^FIGURE virus_from_ns' "$log" | awk '{ print $3 }')
  [ "$netlist_from" = "$from_ns" ] || fail "the netlist run's window starts at ${netlist_from:-no time}, the RTL run's at $from_ns ns"
fi

# The simulator writes a last time stamp at the end of the run, past the window, and the reading tool would
# average the activity over that span, so the dump is cut where it was switched off.
awk '/^\$dumpoff/ { off = 1; exit } { print } END { exit !off }' "$full" > "$vcd" || fail "no \$dumpoff in $full"
rm -f "$full"
unit=$(awk '$1 == "$timescale" { print $2 $3; exit }' "$vcd")
first=$(grep -m1 '^#' "$vcd" | tr -d '#')
last=$(tac "$vcd" | grep -m1 '^#' | tr -d '#')
echo "power vcd $level $stage: BENCH PASS, window $first to $last in steps of $unit, netlist $netlist_seconds s, run $sim_seconds s ($vcd)"
