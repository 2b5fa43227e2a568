#!/usr/bin/env bash
set -euo pipefail

usage() {
    echo "usage: tools/eqcheck_job.sh LEVEL NETLIST [--lanes N] [--hints DIR] [--scan] [--threads N] [--wall SECONDS] [--name NAME] [--files LIST]" >&2
    exit 5
}

[ $# -ge 2 ] || usage
level=$1
netlist=$2
shift 2
lanes=""
hints=""
scan=0
threads=${THREADS:-4}
wall=3600
name=eq
file_list=""
while [ $# -gt 0 ]; do
    case $1 in
        --lanes) lanes=$2; shift 2 ;;
        --hints) hints=$2; shift 2 ;;
        --scan) scan=1; shift ;;
        --threads) threads=$2; shift 2 ;;
        --wall) wall=$2; shift 2 ;;
        --name) name=$2; shift 2 ;;
        --files) file_list=$2; shift 2 ;;
        *) usage ;;
    esac
done
synth=${SYNTH:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}

[ -f "designs/$level.json" ] || { echo "eqcheck_job: designs/$level.json is missing" >&2; exit 5; }
[ -f "$netlist" ] || { echo "eqcheck_job: $netlist is missing" >&2; exit 5; }

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real
# build folder and reads its inputs from a folder below.
work=$(realpath -m build)/$level/$name
rm -rf "$work"
mkdir -p "$work/in"

# sources, from the design description unless a list is given
if [ -n "$file_list" ]; then
    mapfile -t sources < <(grep -v '^\s*$' "$file_list")
else
    mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "designs/$level.json")
fi

top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "designs/$level.json")
mapfile -t defines < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1])).get("defines") or []))' "designs/$level.json")

mapfile -t clocks < <(python3 -c 'import json, sys; print("\n".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "designs/$level.json")

platform=$FLOW_HOME/platforms/asap7
libraries=()
for vt in RVT LVT SLVT; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        libraries+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_*)")
    done
done
for macro in fakeram_256x64 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x21; do
    libraries+=("$platform/lib/NLDM/$macro.lib")
done

# reference
ref_options=(--top "$top")
for library in "${libraries[@]}"; do
    ref_options+=(--lib "$library")
done
for define in "${defines[@]}"; do
    [ -n "$define" ] && ref_options+=(-D "$define")
done
[ -n "$lanes" ] && ref_options+=(-G "LANES=$lanes")
[ "$scan" = 1 ] && ref_options+=(--remove-port scan_out)
"$synth" ref "${ref_options[@]}" --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log" >&2; exit 4; }

# netlist
if [ "$scan" = 1 ]; then
    # Scan outputs are not in the reference, so the copy turns them into inner nets.
    python3 - "$netlist" "$work/in/net.v" "$top" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
module = re.search(r"module\s+\\?%s\s*\((.*?)\);" % re.escape(sys.argv[3]), text, re.S)
if not module:
    sys.exit("eqcheck_job: module %s not found in %s" % (sys.argv[3], sys.argv[1]))
ports = [p for p in module.group(1).split(",") if p.strip() not in ("scan_out", "\\scan_out")]
head = text[:module.start(1)] + ",".join(ports) + text[module.end(1):]
head, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", head, count=1)
if count != 1:
    sys.exit("eqcheck_job: no scan_out declaration in %s" % sys.argv[1])
open(sys.argv[2], "w").write(head)
EOF
else
    cp "$netlist" "$work/in/net.v"
fi
if [ -n "$hints" ]; then
    cp -r "$hints" "$work/in/hints"
fi

# job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    separator=""
    for library in "${libraries[@]}"; do
        printf "%s'%s'" "$separator" "$library"
        separator=", "
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$(IFS=,; echo "${clocks[*]}" | sed "s/[^,]*/'&'/g; s/,/, /g")]"
    # The control rule holds for one clock only, so crossings are left to the sign-off crossing check.
    [ ${#clocks[@]} -gt 1 ] && echo "control_rule: off"
    [ "$scan" = 1 ] && echo "constants: {scan_en: 0, test_mode: 0}"
    [ -n "$hints" ] && echo "hints: ['in/hints']"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
set +e
"$eqcheck" --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
echo "eqcheck_job: $level $(basename "$netlist") exit $status (0 passes) in $work"
exit $status
