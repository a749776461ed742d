#!/usr/bin/env bash
# usage: scripts/antenna_strict.sh [--fault | --limit RATIO] GDS OUT
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fault_mode=0
limit=""
if [ "${1:-}" = "--fault" ]; then
  fault_mode=1
  shift
elif [ "${1:-}" = "--limit" ]; then
  limit=${2:-}
  shift 2
fi
if [ $# -ne 2 ] || ! [[ -z "$limit" || "$limit" =~ ^[0-9]+$ ]]; then
  echo "ANTENNA FAIL: usage: scripts/antenna_strict.sh [--fault | --limit RATIO] GDS OUT"
  exit 1
fi
# KLayout writes a relative report path under the input's folder
gds=$(realpath -m "$1")
out=$(realpath -m "$2")
decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

for tool in klayout "${PYTHON_EXE:-python3}"; do
  command -v "$tool" > /dev/null || { echo "ANTENNA FAIL: $tool not found"; exit 1; }
done
for file in "$gds" "$decks/antenna.drc"; do
  [ -f "$file" ] || { echo "ANTENNA FAIL: $file not found"; exit 1; }
done
mkdir -p "$out"

# The kit's deck passes a net whose gate has a diode anywhere on it, even one
# that only a higher metal joins, so the net's lower metals are not judged.
# This copy counts every net as if it had no diode unless its own diode is
# larger than 0.16 um2, as the kit's deck describes, and names the rule
# folder, since it runs from the build folder.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/antenna_strict.drc"
for pattern in '"d" => diode, var =>' "area(d) > 0.16 ? 0 : area" "script_dir = '$decks'"; do
  grep -qF "$pattern" "$out/antenna_strict.drc" || { echo "ANTENNA FAIL: the kit's deck changed, '$pattern' not made"; exit 1; }
done

run_deck() {
  local layout=$1 report=$2
  rm -f "$report"
  timeout 7200 klayout -b -r "$out/antenna_strict.drc" -rd input="$layout" -rd topcell=demosaic \
    -rd report="$report" > "${report%.lyrdb}.log" 2>&1 || { echo "ANTENNA FAIL: deck stopped on $layout"; return 2; }
  "${PYTHON_EXE:-python3}" - "$report" <<'PY'
import sys
import xml.etree.ElementTree as ET
try:
    root = ET.parse(sys.argv[1]).getroot()
except (OSError, ET.ParseError) as error:
    print(f"ANTENNA FAIL: {sys.argv[1]} unreadable: {error}")
    sys.exit(2)
rules = {}
worst = {}
for item in root.iter("item"):
    rule = item.find("category").text.strip("'")
    rules[rule] = rules.get(rule, 0) + 1
    values = [value.text or "" for value in item.iter("value")]
    metal = sum(float(value.split()[-1]) for value in values if value.startswith("[#m") or value.startswith("[#tm"))
    where = values[0] if values else ""
    if metal > worst.get(where, 0.0):
        worst[where] = metal
print(f"antenna: {sum(rules.values())} markers in {sys.argv[1]}")
for rule, count in sorted(rules.items()):
    print(f"  {rule}: {count}")
for where, metal in sorted(worst.items(), key=lambda entry: -entry[1])[:20]:
    print(f"  gate {where}: cumulative metal ratio {metal:.1f}")
sys.exit(1 if rules else 0)
PY
}

# Every gate at or above a lowered cumulative limit, for a comparison with
# OpenROAD's ratios; markers are then expected, and only a deck that stopped
# or an unreadable report fails.
if [ -n "$limit" ]; then
  sed -e "s/^ant_b_ratio = drc_rules\['Ant_b'\].to_f.*/ant_b_ratio = $limit.0/" "$out/antenna_strict.drc" > "$out/antenna_limit.drc"
  grep -q "^ant_b_ratio = $limit.0" "$out/antenna_limit.drc" || { echo "ANTENNA FAIL: the kit's deck changed, limit not set"; exit 1; }
  rm -f "$out/antenna_limit.lyrdb"
  timeout 7200 klayout -b -r "$out/antenna_limit.drc" -rd input="$gds" -rd topcell=demosaic \
    -rd report="$out/antenna_limit.lyrdb" > "$out/antenna_limit.log" 2>&1 || { echo "ANTENNA FAIL: deck stopped on $gds"; exit 2; }
  [ -s "$out/antenna_limit.lyrdb" ] || { echo "ANTENNA FAIL: no report"; exit 2; }
  echo "antenna: gates at a cumulative ratio of $limit or more in $out/antenna_limit.lyrdb"
  exit 0
fi

if [ $fault_mode -eq 0 ]; then
  run_deck "$gds" "$out/antenna_strict.lyrdb"
  status=$?
  [ $status -eq 0 ] && echo "ANTENNA PASS" || echo "ANTENNA FAIL"
  exit $status
fi

# fault: the antenna diodes taken out of the top cell must give markers
"${PYTHON_EXE:-python3}" - "$gds" "$out/no_diodes.gds" <<'PY' || { echo "ANTENNA FAIL: no diodes to take out"; exit 1; }
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("demosaic")
removed = 0
for instance in list(top.each_inst()):
    if instance.cell.name.startswith("sg13g2_antennanp"):
        instance.delete()
        removed += 1
print(f"antenna fault: {removed} diodes taken out")
layout.write(sys.argv[2])
sys.exit(0 if removed else 1)
PY
run_deck "$out/no_diodes.gds" "$out/antenna_no_diodes.lyrdb"
status=$?
if [ $status -eq 1 ]; then
  echo "ANTENNA PASS: the layout without its diodes fails"
  exit 0
fi
echo "ANTENNA FAIL: the layout without its diodes was not caught"
exit 1
