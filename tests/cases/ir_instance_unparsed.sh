#!/usr/bin/env bash
# The instance check must fail once one line of the top's VSS voltage file has lost its location.
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# two rows of four 20 x 20 um slices, the top's own cells between them
cat > "$work/slice.lef" << 'EOF'
VERSION 5.8 ;
MACRO bws_slice
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
END bws_slice
END LIBRARY
EOF
{
  echo "VERSION 5.8 ;"
  echo "DESIGN bws_top ;"
  echo "UNITS DISTANCE MICRONS 1000 ;"
  echo "DIEAREA ( 0 0 ) ( 100000 60000 ) ;"
  echo "COMPONENTS 10 ;"
  for index in $(seq 0 7); do
    printf -- "    - u_slice_%d bws_slice + FIXED ( %d %d ) %s ;\n" "$index" $((index % 4 * 25000)) \
      $((index / 4 * 40000)) "$([ "$index" -lt 4 ] && echo N || echo FS)"
  done
  echo "    - _00001_ BUFx4_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;"
  echo "    - _00002_ BUFx4_ASAP7_75t_R"
  echo "      + PLACED ( 60000 30000 ) N ;"
  echo "END COMPONENTS"
  echo "END DESIGN"
} > "$work/top.def"

# voltage files in the solver's columns, with its report in NET.log
rails() {
  local folder=$1
  shift
  mkdir -p "$folder"
  for net in VDD VSS; do
    local volts=0.7 sign=-1
    [ "$net" = VSS ] && volts=0 && sign=1
    {
      echo "Instance,Terminal,Layer,X location,Y location,Voltage"
      for row in "$@"; do
        read -r name x y drop <<< "$row"
        printf "%s,%s,M1,%.4f,%.4f,%.6f\n" "$name" "$net" "$x" "$y" \
          "$(awk -v volts="$volts" -v drop="$drop" -v sign="$sign" 'BEGIN { print volts + sign * drop }')"
      done
    } > "$folder/$net.voltage.csv"
    printf "Net              : %s\nSupply voltage   : %s V\n" "$net" "$volts" > "$folder/$net.log"
  done
}
sinks=()
for index in $(seq 0 7); do
  sinks+=("u_slice_$index $((index % 4 * 25 + 10)).0 $((index / 4 * 40 + 10)).0 0.004")
done
rails "$work/good/top" "${sinks[@]}" "_00001_ 30.27 30.0 0.003" "_00002_ 60.27 30.0 0.002"
rails "$work/good/slice" "_10001_ 2.0 3.0 0.002" "_10002_ 12.0 15.0 0.003"
mkdir -p "$work/cut"
cp -r "$work/good/top" "$work/good/slice" "$work/cut/"
sed -i '10s/,[0-9.]*,[0-9.]*,\([0-9.]*\)$/,\1/' "$work/cut/top/VSS.voltage.csv"
if cmp -s "$work/good/top/VSS.voltage.csv" "$work/cut/top/VSS.voltage.csv"; then
  echo "FAIL: line 10 was not cut"
  exit 1
fi

for run in good cut; do
  python3 scripts/ir_instances.py --top "$work/$run/top" --slice "$work/$run/slice" --def "$work/top.def" \
    --lef "$work/slice.lef" > "$work/$run.log" 2>&1
  eval "${run}_status=$?"
done
grep -h "PASS\|FAIL\|cannot" "$work/good.log" "$work/cut.log"

if [ "$good_status" -ne 0 ]; then
  echo "FAIL: the check failed the whole files (exit $good_status)"
  exit 1
fi
if [ "$cut_status" -ne 0 ] && grep -q "cannot run: .*VSS.voltage.csv: line 10: 4 fields" "$work/cut.log"; then
  echo "PASS: the check failed on the cut line (exit $cut_status)"
  exit 0
fi
echo "FAIL: the check passed the cut line or failed for another reason (exit $cut_status)"
exit 1
