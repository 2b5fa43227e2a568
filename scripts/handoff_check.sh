#!/bin/bash
# reads every hand-off view back: LEF and GDS in KLayout, Liberty, netlist, SPEF and SDC in the timer against
# sign-off's worst slacks; one line per check, then the totals
set -uo pipefail
cd "$(dirname "$0")/.."

handoff=${HANDOFF:-build/handoff}
from=${HANDOFF_FROM:-build}
logs=${handoff}_logs
threads=${THREADS:-4}
python=${PYTHON_EXE:-python3}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
# The stand-alone port delays and sign-off's figures are both rounded to 0.001 ps.
tolerance=${TOLERANCE_PS:-0.05}
checks=${CHECKS:-manifest layout timing}
levels="bws_slice bws_top"
declare -A run=([bws_slice]=${HANDOFF_SLICE_RUN:-bws_slice} [bws_top]=${HANDOFF_TOP_RUN:-bws_top})
modes="func shift"
corners="SS TT FF"
declare -A view_corner=([SS]=slow [TT]=typical [FF]=fast)

# libraries of one level at one corner: the kit's cells, and the SRAMs or the slice's view
# The kit's ICG arc from CLK to a falling GCLK carries the condition ENA + !ENA * SE, under which the timer stops the
# clock at every gate once test_mode is held at 1, so the gated registers go unclocked in shift. Sign-off reads the
# cells without that condition, and so does this check, from copies in the log folder.
libraries() {
  local level=$1 corner=$2
  local files=() group vt file copy partial
  mkdir -p "$logs/liberty"
  for vt in RVT LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib* | sort | head -1)
      if [ "$group" = SEQ ]; then
        copy=$logs/liberty/$(basename "$file" .gz)
        if [ ! -f "$copy" ]; then
          partial=$copy.$BASHPID
          zcat -f "$file" | awk '!(/^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$/ && previous ~ /timing_type : combinational_fall;/) { print } { previous = $0 }' > "$partial"
          [ "$(zcat -f "$file" | wc -l)" -gt "$(wc -l < "$partial")" ] || { echo "no ICG condition in $file" >&2; return 1; }
          mv "$partial" "$copy"
        fi
        file=$copy
      fi
      files+=("$file")
    done
  done
  if [ "$level" = bws_slice ]; then
    for macro in fakeram_256x64 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x21; do
      files+=("$platform/lib/NLDM/$macro.lib")
    done
  else
    files+=("$handoff/bws_slice/bws_slice_${view_corner[$corner]}.lib")
  fi
  echo "${files[*]}"
}
if [ "${1:-}" = --libraries ]; then
  libraries "$2" "$3"
  exit
fi

mkdir -p "$logs/check"
status_dir=$logs/check
rm -f "$status_dir"/*.status

run_check() {
  local name=$1
  shift
  local log=$status_dir/$name.log
  if "$@" > "$log" 2>&1; then
    echo "PASS $name" > "$status_dir/$name.status"
  else
    echo "FAIL $name, last lines of $log:" > "$status_dir/$name.status"
    grep -v "^Warning" "$log" | tail -6 | sed 's/^/    /' >> "$status_dir/$name.status"
  fi
  cat "$status_dir/$name.status"
}

# every file of the manifest is there as listed, and nothing else
manifest() {
  [ -f "$handoff/MANIFEST" ] || { echo "no $handoff/MANIFEST"; return 1; }
  local listed present
  listed=$(awk 'NF == 3 && length($1) == 64 {print $2}' "$handoff/MANIFEST" | sort)
  present=$(cd "$handoff" && find . -type f ! -name MANIFEST | sed 's|^\./||' | sort)
  [ -n "$listed" ] || { echo "MANIFEST lists no file"; return 1; }
  if [ "$listed" != "$present" ]; then
    diff <(echo "$listed") <(echo "$present")
    echo "MANIFEST and $handoff differ"
    return 1
  fi
  awk 'NF == 3 && length($1) == 64 {print $1 "  " $2}' "$handoff/MANIFEST" | (cd "$handoff" && sha256sum --check --strict)
}
expected=0
if [[ " $checks " == *" manifest "* ]]; then
  run_check manifest manifest
  expected=$((expected + 1))
fi

# LEF, GDS and the Liberty headers
if [[ " $checks " == *" layout "* ]]; then
  run_check layout "$python" scripts/handoff_check.py --handoff "$handoff" --from "$from" \
    --slice-run "${run[bws_slice]}" --top-run "${run[bws_top]}" --tech-lef "$platform/lef/asap7_tech_1x_201209.lef"
  expected=$((expected + 1))
fi

# netlists with supply connections, linked at SS
if [[ " $checks " == *" timing "* ]]; then
  for level in $levels; do
    run_check "supply_netlist_$level" env DESIGN=$level MODE=link CORNER=SS STEP=link \
      LIBS="$(libraries "$level" SS)" NETLIST=$handoff/$level/$level.pg.v \
      sta -no_init -no_splash -threads 1 -exit scripts/handoff_check.tcl
    expected=$((expected + 1))
  done
fi

# timing of each level, mode and corner from the hand-off views alone
figure() {
  "$python" -c 'import json, sys; print(1000 * json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' \
    "$from/signoff/${run[$1]}/report.json" "$2"
}
timing() {
  local level=$1 mode=$2 corner=$3
  local setup hold
  setup=$(figure "$level" "setup_slack_${mode}_${corner}_ns") || return 1
  hold=$(figure "$level" "hold_slack_${mode}_${corner}_ns") || return 1
  DESIGN=$level MODE=$mode CORNER=$corner TOLERANCE_PS=$tolerance SETUP_PS=$setup HOLD_PS=$hold \
    LIBS="$(libraries "$level" "$corner")" NETLIST=$handoff/$level/$level.v \
    SPEF=$handoff/$level/${level}_$corner.spef SDC=$handoff/$level/${level}_${mode}_$corner.sdc \
    PORT_SLACKS=$logs/port_slacks_${level}_${mode}_$corner.txt \
    sta -no_init -no_splash -threads 1 -exit scripts/handoff_check.tcl
}
if [[ " $checks " == *" timing "* ]]; then
  for corner in $corners; do
    libraries bws_slice "$corner" > /dev/null || exit 1
  done
  running=0
  for level in $levels; do
    for mode in $modes; do
      for corner in $corners; do
        run_check "timing_${level}_${mode}_$corner" timing "$level" "$mode" "$corner" &
        expected=$((expected + 1))
        running=$((running + 1))
        if [ "$running" -ge "$threads" ]; then
          wait -n
          running=$((running - 1))
        fi
      done
    done
  done
  wait
  grep -h "slack .* sign-off" "$status_dir"/timing_*.log
fi

# a check that printed no verdict counts as failed
passed=$(cat "$status_dir"/*.status 2>/dev/null | grep -c '^PASS')
failed=$((expected - passed))
echo "handoff_check: $passed passed, $failed failed"
[ "$expected" -gt 0 ] && [ "$failed" -eq 0 ]
