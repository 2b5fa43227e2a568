#!/bin/bash
# collects the hand-off views of both levels from the signed-off layouts, writes stand-alone SDC and the manifest,
# then reads every view back
set -euo pipefail
cd "$(dirname "$0")/.."

handoff=${HANDOFF:-build/handoff}
from=${HANDOFF_FROM:-build}
logs=${handoff}_logs
threads=${THREADS:-4}
python=${PYTHON_EXE:-python3}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
levels="bws_slice bws_top"
modes="func shift"
corners="SS TT FF"
declare -A view_corner=([SS]=slow [TT]=typical [FF]=fast)

fail() {
  echo "handoff: FAIL: $*"
  exit 1
}

# the folder is emptied on every run
case $(basename "$handoff") in
  *handoff*) ;;
  *) fail "HANDOFF=$handoff does not name a hand-off folder" ;;
esac

# sign-off runs and layouts of the level, unless others are named
declare -A run=([bws_slice]=${HANDOFF_SLICE_RUN:-bws_slice} [bws_top]=${HANDOFF_TOP_RUN:-bws_top})
slice_dir=${HANDOFF_SLICE_DIR:-$from/bws_slice}
top_gds=${HANDOFF_TOP_GDS:-$from/bws_top/final.gds}
base=${HANDOFF_BASE:-}
[[ $base != *$'\n'* ]] || fail "HANDOFF_BASE is printed as one line of the manifest and must hold no line break"

# Sign-off names a file by its path in the repository, so a file of the build tree is named from build/ on,
# whichever tree HANDOFF_FROM points at.
for file in "$slice_dir" "$top_gds"; do
  [[ $file == "$from"/* ]] || fail "$file is not in HANDOFF_FROM=$from, so sign-off's name for it is unknown"
done
slice_name=build/${slice_dir#"$from"/}
top_gds_name=build/${top_gds#"$from"/}

for level in $levels; do
  [ -f "$from/signoff/${run[$level]}/report.json" ] || fail "no sign-off report $from/signoff/${run[$level]}/report.json"
done
report_field() {
  "$python" -c 'import json, sys; print(json.load(open(sys.argv[1]))[sys.argv[2]])' "$from/signoff/${run[$1]}/report.json" "$2"
}
judged_hash() {
  "$python" -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
    "$from/signoff/${run[$1]}/report.json" "$2"
}

# A file that sign-off read is handed off only as read: its hash must be the one in that level's report.
check_judged() {
  local level=$1 file=$2 name=$3
  local expected actual
  [ -f "$file" ] || fail "no $file"
  expected=$(judged_hash "$level" "$name")
  [ -n "$expected" ] || fail "sign-off of ${run[$level]} did not read $name"
  actual=$(sha256sum "$file" | cut -d' ' -f1)
  [ "$actual" = "$expected" ] || fail "$file is not the $name that sign-off of ${run[$level]} read (sha256 $actual, read $expected)"
}
take() {
  [ -f "$1" ] || fail "no $1"
  cp "$1" "$handoff/$2"
  echo "$2 $1" >> "$logs/sources"
}

# the constraints and every view as sign-off read them, before the last hand-off is removed
for level in $levels; do
  for mode in $modes; do
    check_judged "$level" "constraints/${level}_$mode.sdc" "constraints/${level}_$mode.sdc"
  done
done
check_judged bws_slice "$slice_dir/final.gds" "$slice_name/final.gds"
check_judged bws_top "$slice_dir/final.gds" "$slice_name/final.gds"
check_judged bws_top "$top_gds" "$top_gds_name"
check_judged bws_top "$slice_dir/views/bws_slice.lef" "$slice_name/views/bws_slice.lef"
for corner in $corners; do
  name=bws_slice_${view_corner[$corner]}.lib
  check_judged bws_top "$slice_dir/views/$name" "$slice_name/views/$name"
done

rm -rf "$handoff" "$logs"
mkdir -p "$handoff/bws_slice" "$handoff/bws_top" "$logs"
: > "$logs/sources"

# layouts, the slice's abstract and its timing views
take "$slice_dir/final.gds" bws_slice/bws_slice.gds
take "$top_gds" bws_top/bws_top.gds
take "$slice_dir/views/bws_slice.lef" bws_slice/bws_slice.lef
for corner in $corners; do
  name=bws_slice_${view_corner[$corner]}.lib
  take "$slice_dir/views/$name" "bws_slice/$name"
done

# netlists and parasitics written by each level's sign-off run
for level in $levels; do
  folder=$from/signoff/${run[$level]}
  take "$folder/layout/final.v" "$level/$level.v"
  take "$folder/layout/final.pg.v" "$level/$level.pg.v"
  for corner in $corners; do
    take "$folder/parasitics/$corner.spef" "$level/${level}_$corner.spef"
  done
done

# stand-alone SDC of each level, mode and corner, up to $threads sessions at once
# The tree's state is read once, so a commit that lands during the run cannot split the manifest's lines.
commit=$(git rev-parse HEAD)
changes=$(git status --porcelain)
dirty=0
[ -z "$changes" ] || dirty=$(wc -l <<< "$changes")
for corner in $corners; do
  HANDOFF=$handoff bash scripts/handoff_check.sh --libraries bws_slice "$corner" > /dev/null || fail "no libraries at $corner"
done
run_standalone() {
  local level=$1 mode=$2 corner=$3
  local out=$level/${level}_${mode}_$corner.sdc
  local log=$logs/standalone_${level}_${mode}_$corner.log
  if DESIGN=$level MODE=$mode CORNER=$corner COMMIT=$commit \
      LIBS="$(HANDOFF=$handoff bash scripts/handoff_check.sh --libraries "$level" "$corner")" \
      ODB=$from/signoff/${run[$level]}/layout/final.odb SPEF=$handoff/$level/${level}_$corner.spef OUT=$handoff/$out \
      PORT_SLACKS=$logs/port_slacks_${level}_${mode}_$corner.txt \
      openroad -no_init -no_splash -threads 1 -exit scripts/standalone_sdc.tcl > "$log" 2>&1; then
    grep "^standalone_sdc.*resolved" "$log"
  else
    grep "^standalone_sdc.*FAIL" "$log" || tail -5 "$log"
    return 1
  fi
}
status=0
running=0
for level in $levels; do
  for mode in $modes; do
    for corner in $corners; do
      echo "$level/${level}_${mode}_$corner.sdc constraints/${level}_$mode.sdc+scripts/standalone_sdc.tcl" >> "$logs/sources"
      run_standalone "$level" "$mode" "$corner" &
      running=$((running + 1))
      if [ "$running" -ge "$threads" ]; then
        wait -n || status=1
        running=$((running - 1))
      fi
    done
  done
done
while [ "$running" -gt 0 ]; do
  wait -n || status=1
  running=$((running - 1))
done
[ "$status" -eq 0 ] || fail "stand-alone SDC could not be written, see $logs"

# manifest
{
  echo "lakeside-bws hand-off views"
  [ -z "$base" ] || echo "$base"
  if [ "$dirty" -gt 0 ]; then
    echo "commit $commit, tree dirty, $dirty paths changed or untracked:"
    sed 's/^/    /' <<< "$changes"
  else
    echo "commit $commit"
  fi
  for level in $levels; do
    echo "sign-off $level: $(report_field "$level" verdict), $from/signoff/${run[$level]}/report.json"
  done
  echo
  sort "$logs/sources" | while read -r file source; do
    echo "$(sha256sum "$handoff/$file" | cut -d' ' -f1)  $file  $source"
  done
} > "$handoff/MANIFEST"
echo "handoff: $(wc -l < "$logs/sources") files in $handoff, listed in $handoff/MANIFEST"
for level in $levels; do
  verdict=$(report_field "$level" verdict)
  [ "$verdict" = PASS ] || echo "handoff: sign-off of $level is $verdict, so its views are not signed off"
done

HANDOFF=$handoff HANDOFF_FROM=$from HANDOFF_SLICE_RUN=${run[bws_slice]} HANDOFF_TOP_RUN=${run[bws_top]} THREADS=$threads \
  bash scripts/handoff_check.sh
