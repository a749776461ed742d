#!/usr/bin/env bash
# usage: scripts/fill_density.sh [--fault] GDS DEF OUT
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fault_mode=0
if [ "${1:-}" = "--fault" ]; then
  fault_mode=1
  shift
fi
if [ $# -ne 3 ]; then
  echo "FILL FAIL: usage: scripts/fill_density.sh [--fault] GDS DEF OUT"
  exit 1
fi
# KLayout writes a relative report path under the input's folder
gds=$(realpath -m "$1")
def=$(realpath -m "$2")
out=$(realpath -m "$3")
python=${PYTHON_EXE:-python3}
threads=${THREADS:-4}
fill_timeout=${FILL_TIMEOUT:-1800}
density_timeout=${DENSITY_TIMEOUT:-3600}
pdk=${PDK_ROOT:-/opt/pdk}
tech=$pdk/ihp-sg13g2/libs.tech/klayout
filler=$tech/tech/scripts/filler.py
deck=$tech/tech/drc/rule_decks/density.drc

for tool in klayout "$python" timeout /usr/bin/time; do
  command -v "$tool" > /dev/null || { echo "FILL FAIL: $tool not found"; exit 1; }
done
for file in "$gds" "$def" "$filler" "$deck" "$tech/tech/macros/sg13g2_filler_ActGatP.lym" "$tech/tech/macros/sg13g2_filler_Metal.lym"; do
  [ -f "$file" ] || { echo "FILL FAIL: $file not found"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
cp "$gds" "$out/unfilled.gds" || { echo "FILL FAIL: $gds not copied"; exit 1; }

# The kit's metal fill takes its fill-to-fill distances from a dialog and
# keeps 1.5 um (Metal1, Metal2) and 2.0 um (Metal3 to Metal5) in batch mode.
# A copy of the macro made at run time takes FILL_METAL_DISTANCES instead,
# 0.6 um on every metal by default. The kit gives the fill-to-fill space as
# 0.42 um in its filler rules (M1Fil.b to M5Fil.b) and its dialog, and as
# 0.6 um in its rule values (MFil_b), and 0.6 um meets both. The large square
# is then 2.6 um, well inside the 5 um of MFil.a2, and an 800 um window with
# no wiring fills to 66%, under the 75% of MFil.k.
distances=(${FILL_METAL_DISTANCES:-0.6 0.6 0.6 0.6 0.6})
[ ${#distances[@]} -eq 5 ] || { echo "FILL FAIL: FILL_METAL_DISTANCES needs five values, Metal1 to Metal5"; exit 1; }
macros=$out/kit/ihp-sg13g2/libs.tech/klayout/tech/macros
mkdir -p "$macros"
cp "$tech/tech/macros/sg13g2_filler_Metal.lym" "$macros/"
for layer in 1 2 3 4 5; do
  distance=${distances[layer - 1]}
  awk -v value="$distance" 'BEGIN { exit !(value ~ /^[0-9]+(\.[0-9]+)?$/ && value >= 0.42 && value <= 3.0) }' \
    || { echo "FILL FAIL: Metal$layer fill distance $distance is outside 0.42 to 3.0 um"; exit 1; }
  sed -i -E "s/^([[:space:]]*'distance_m$layer' => )[0-9]+(\.[0-9]+)?(,?)$/\1$distance\3/" "$macros/sg13g2_filler_Metal.lym"
  [ "$(grep -cE "^[[:space:]]*'distance_m$layer' => $distance,?$" "$macros/sg13g2_filler_Metal.lym")" -eq 1 ] \
    || { echo "FILL FAIL: the kit's metal fill macro changed, Metal$layer distance not set"; exit 1; }
done
echo "metal fill distances: ${distances[*]} um"

# outline and droop-monitor keep-out
"$python" - "$def" "${KEEPOUT_LAYERS:-Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4}" "${KEEPOUT_SIZE:-150}" > "$out/outline.txt" <<'PY' || { cat "$out/outline.txt"; echo "FILL FAIL: no outline or keep-out in $1"; exit 1; }
import re
import sys
layers = set(sys.argv[2].split())
size = float(sys.argv[3])
units = die = None
blocked = {}
inside = False
with open(sys.argv[1]) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("BLOCKAGES"):
            inside = True
        elif line.startswith("END BLOCKAGES"):
            break
        elif inside:
            match = re.match(r"\s*- LAYER (\S+) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and match.group(1) in layers:
                blocked.setdefault(tuple(int(value) for value in match.groups()[1:]), set()).add(match.group(1))
if units is None or die is None or len(die) != 4:
    print("no DIEAREA or UNITS")
    sys.exit(1)
keepouts = [box for box, names in blocked.items() if names == layers]
if len(keepouts) != 1:
    print(f"{len(keepouts)} rectangles blocked on all of {sorted(layers)}, expected one")
    sys.exit(1)
keepout = keepouts[0]
if abs((keepout[2] - keepout[0]) / units - size) > 0.01 or abs((keepout[3] - keepout[1]) / units - size) > 0.01:
    print(f"keep-out {keepout} is not {size} um square")
    sys.exit(1)
print("outline", *(value / units for value in die))
print("keepout", *(value / units for value in keepout))
PY
cat "$out/outline.txt"

# The kit's fill macros fill only the holes of an EdgeSeal ring, as inside a
# chip's seal ring. A ring drawn just outside the outline lets them act over
# the whole block, as the chip's own fill would.
"$python" - "$out/unfilled.gds" "$out/outline.txt" "$out/framed.gds" $fault_mode <<'PY' || { echo "FILL FAIL: framed copy not written"; exit 1; }
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("demosaic")
if top is None:
    print("no top cell demosaic")
    sys.exit(1)
box = {}
for line in open(sys.argv[2]):
    name, *values = line.split()
    box[name] = db.DBox(*map(float, values))
outline = box["outline"]
if not top.dbbox().inside(outline):
    print(f"layout {top.dbbox()} reaches outside the outline {outline}")
    sys.exit(1)
if sys.argv[4] == "0":
    frame = layout.create_cell("fill_frame")
    ring = layout.layer(39, 0)
    width = 2.0
    left, bottom, right, top_edge = outline.left, outline.bottom, outline.right, outline.top
    for part in (db.DBox(left - width, bottom - width, right + width, bottom),
                 db.DBox(left - width, top_edge, right + width, top_edge + width),
                 db.DBox(left - width, bottom, left, top_edge),
                 db.DBox(right, bottom, right + width, top_edge)):
        frame.shapes(ring).insert(part)
    top.insert(db.DCellInstArray(frame.cell_index(), db.DTrans()))
    print("framed: EdgeSeal ring around", outline)
else:
    print("fault: no EdgeSeal ring")
layout.write(sys.argv[3])
PY

export PDK=ihp-sg13g2 KLAYOUT_PATH=$tech

# Each fill step is its own run of the kit's filler on the framed copy, so
# that the steps run side by side and each is timed on its own. The kit's
# cell library writes its preprocessed modules to the temporary folder under
# fixed names, so every step gets a folder of its own to avoid a race. The
# filler finds its macros under PDK_ROOT, which the metal step points at the
# copy.
fill_step() {
  local name=$1 root=$2
  shift 2
  mkdir -p "$out/tmp_$name"
  PDK_ROOT=$root TMPDIR=$out/tmp_$name /usr/bin/time -f "%e s %M kB" -o "$out/fill_$name.time" timeout -k 30 "$fill_timeout" \
    klayout -n sg13g2 -zz -r "$filler" -rd output_file="$out/fill_$name.gds" "$@" "$out/framed.gds" \
    > "$out/fill_$name.log" 2>&1
  local status=$?
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    echo "$name timeout $fill_timeout" > "$out/fill_$name.status"
  elif [ $status -ne 0 ] || [ ! -s "$out/fill_$name.gds" ] || grep -q "ERROR" "$out/fill_$name.log"; then
    echo "$name failed $status" > "$out/fill_$name.status"
  else
    echo "$name done $(cut -d' ' -f1 "$out/fill_$name.time")" > "$out/fill_$name.status"
  fi
  cat "$out/fill_$name.status"
}

density() {
  local layout=$1 name=$2 count=$3
  /usr/bin/time -f "%e s %M kB" -o "$out/density_$name.time" timeout -k 30 "$density_timeout" \
    klayout -b -r "$deck" -rd input="$layout" -rd topcell=demosaic -rd threads="$count" \
    -rd report="$out/density_$name.lyrdb" -rd log="$out/density_$name.klog" > "$out/density_$name.log" 2>&1
  local status=$?
  echo "density $name: status $status, $(cat "$out/density_$name.time" 2>/dev/null)"
  return $status
}

measure() {
  "$python" - "$1" "$out/outline.txt" "$out" "${@:2}" <<'PY'
import sys
import klayout.db as db
layers = {"activ": [("Activ", 1), ("GatPoly", 5)],
          "metal": [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)],
          "topmetal": [("TopMetal1", 126), ("TopMetal2", 134)]}
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("demosaic")
box = {}
for line in open(sys.argv[2]):
    name, *values = line.split()
    box[name] = db.Region(db.DBox(*map(float, values)).to_itype(layout.dbu))
box["sram"] = db.Region([instance.bbox() for instance in top.each_inst() if instance.cell.name.startswith("RM_IHPSG13")]).merged()
scale = layout.dbu ** 2
failed = False
if box["sram"].is_empty():
    print("FILL FAIL: no SRAM in the top cell")
    failed = True
with open(f"{sys.argv[3]}/fill_area.txt", "w") as table:
    store = db.DeepShapeStore()
    drawn = db.Region(top.begin_shapes_rec(layout.layer(1, 0)), store)
    print(f"sram {box['sram'].area() * scale:.2f} {drawn.area() * scale:.2f} {(drawn & box['sram']).area() * scale:.2f}", file=table)
    for step in sys.argv[4:]:
        status = open(f"{sys.argv[3]}/fill_{step}.status").read().split()
        for name, number in layers[step]:
            if status[1] != "done":
                print(f"{name} fill {status[1]}", file=table)
                print(f"FILL FAIL: {name} fill step {step} {' '.join(status[1:])}")
                failed = True
                continue
            index = layout.find_layer(number, 22)
            fill = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
            fill.merge()
            total = fill.area() * scale
            inside, keepout, sram = ((fill & box[part]).area() * scale for part in ("outline", "keepout", "sram"))
            print(f"{name} fill {inside:.2f} {keepout:.2f} {sram:.2f} {fill.count()}", file=table)
            print(f"{name}: {fill.count()} fill shapes, {inside:.2f} um2 inside the outline, {keepout:.2f} um2 inside the keep-out, {sram:.2f} um2 over the SRAMs")
            if inside <= 0.0:
                print(f"FILL FAIL: no {name} fill inside the outline")
                failed = True
            if total - inside > 0.01:
                print(f"FILL FAIL: {total - inside:.2f} um2 of {name} fill outside the outline")
                failed = True
sys.exit(1 if failed else 0)
PY
}

# fill cells of each finished step, merged into a copy without the ring
merge() {
  "$python" - "$out/unfilled.gds" "$out/filled.gds" "$@" <<'PY'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("demosaic")
for step in sys.argv[3:]:
    source = db.Layout()
    source.read(step)
    placed = 0
    for instance in source.cell("demosaic").each_inst():
        name = instance.cell.name
        if "FILL_CELL" not in name:
            continue
        cell = layout.cell(name)
        if cell is None:
            cell = layout.create_cell(name)
            cell.copy_shapes(instance.cell)
        array = instance.cell_inst.dup()
        array.cell_index = cell.cell_index()
        top.insert(array)
        placed += 1
    print(f"merge: {placed} fill instances from {step}")
layout.write(sys.argv[2])
PY
}

if [ $fault_mode -eq 1 ]; then
  # fault: the filler without its ring must leave the block unfilled
  fill_step metal "$out/kit" -rd no_activ -rd no_topmetal
  measure "$out/fill_metal.gds" metal
  status=$?
  if [ $status -eq 1 ] && grep -q "^Metal1 fill 0.00 " "$out/fill_area.txt"; then
    echo "FILL PASS: the block without its ring got no fill and fails"
    exit 0
  fi
  echo "FILL FAIL: the block without its ring was not caught"
  exit 1
fi

# steps
before_threads=$(( threads > 3 ? threads - 3 : 1 ))
density "$out/unfilled.gds" before "$before_threads" &
density_pid=$!
fill_step activ "$pdk" -rd no_metal -rd no_topmetal &
activ_pid=$!
fill_step metal "$out/kit" -rd no_activ -rd no_topmetal &
metal_pid=$!
fill_step topmetal "$pdk" -rd no_activ -rd no_metal &
topmetal_pid=$!
wait $activ_pid $metal_pid $topmetal_pid

filled=()
for step in activ metal topmetal; do
  grep -q " done " "$out/fill_$step.status" 2>/dev/null && filled+=("$out/fill_$step.gds")
done
[ ${#filled[@]} -gt 0 ] || { echo "FILL FAIL: no fill step finished"; exit 1; }
start=$SECONDS
merge "${filled[@]}" || { echo "FILL FAIL: fill not merged"; exit 1; }
echo "$(( SECONDS - start )) s" > "$out/merge.time"
measure "$out/filled.gds" activ metal topmetal
measured=$?

density "$out/filled.gds" after "$threads"
after_status=$?
wait $density_pid
before_status=$?

"$python" - "$out" $measured $before_status $after_status "${distances[@]}" <<'PY'
import re
import sys
out = sys.argv[1]
measured, before_status, after_status = map(int, sys.argv[2:5])
distances = sys.argv[5:]
names = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
failed = measured != 0


def read_density(name, status):
    global failed
    density = {}
    total = None
    try:
        text = open(f"{out}/density_{name}.klog").read()
    except OSError as error:
        print(f"FILL FAIL: density {name} unreadable: {error}")
        failed = True
        return density, total
    if status != 0:
        print(f"FILL FAIL: density deck {name} stopped with status {status}")
        failed = True
    match = re.search(r"Total Area\s+=\s+([\d.]+) um", text)
    total = float(match.group(1)) if match else None
    for layer in names:
        area = re.search(rf": {layer}\s+Area\s+=\s+([\d.]+) ", text)
        ratio = re.search(rf": {layer}\s+Density % =\s+([\d.]+)%\s+\[Min = ([\d.]+)%(?:,\s+Max = ([\d.]+)%)?\]", text)
        if not area or not ratio:
            print(f"FILL FAIL: no {layer} density line in density {name}")
            failed = True
            continue
        density[layer] = (float(area.group(1)), float(ratio.group(1)), float(ratio.group(2)),
                          float(ratio.group(3)) if ratio.group(3) else None)
    return density, total


before, before_total = read_density("before", before_status)
after, after_total = read_density("after", after_status)
if before_total is None or after_total is None or abs(before_total - after_total) > 0.01:
    print(f"FILL FAIL: density area before {before_total} and after {after_total} differ")
    failed = True
fill = {}
for line in open(f"{out}/fill_area.txt"):
    layer, *values = line.split()
    fill[layer] = values

rows = [f"{'layer':10} {'before %':>9} {'after %':>9} {'min %':>6} {'max %':>6} {'fill um2':>11} {'keep-out um2':>13} {'SRAM um2':>11}  result"]
for layer in names:
    if layer not in before or layer not in after:
        rows.append(f"{layer:10} missing")
        continue
    low, high = after[layer][2], after[layer][3]
    values = fill.get(layer, ["fill", "missing"])[1:]
    if len(values) == 4:
        area = f"{float(values[0]):11.2f} {float(values[1]):13.2f} {float(values[2]):11.2f}"
    else:
        area = f"{' '.join(values):>37}"
    result = "below" if after[layer][1] < low else "above" if high is not None and after[layer][1] > high else "within"
    limit = f"{high:6.2f}" if high is not None else " " * 6
    rows.append(f"{layer:10} {before[layer][1]:9.2f} {after[layer][1]:9.2f} {low:6.2f} {limit} {area}  {result}")
report = "\n".join(rows)
report += f"\n\ndensity area {after_total} um2 (the outline)\n"
report += "metal fill distances " + ", ".join(f"Metal{index} {value} um" for index, value in enumerate(distances, 1)) + "\n"
if "Activ" in after:
    activ = after["Activ"]
    if activ[1] < activ[2]:
        short = (activ[2] - activ[1]) / 100 * after_total
        report += (f"\nActiv reaches {activ[1]:.2f}% inside the outline after fill, below its {activ[2]:.2f}% minimum, "
                   f"{short:.0f} um2 short.\n")
        sram, drawn, in_sram = map(float, fill["sram"])
        rest = after_total - sram
        report += (f"The SRAM outlines cover {sram / after_total * 100:.1f}% of the block and hold Activ at {in_sram / sram * 100:.1f}% "
                   f"before fill. The rest of the block holds {(drawn - in_sram) / rest * 100:.1f}%.\n")
        if "Activ" in fill and len(fill["Activ"]) == 5:
            inside, keepout, over_sram = map(float, fill["Activ"][1:4])
            report += (f"Of the {inside:.0f} um2 of Activ fill, {keepout:.0f} um2 lie in the keep-out, {over_sram:.0f} um2 over the SRAMs "
                       f"and {inside - keepout - over_sram:.0f} um2 elsewhere.\n")
    else:
        report += f"\nActiv reaches {activ[1]:.2f}% inside the outline after fill, at or above its {activ[2]:.2f}% minimum.\n"
report += "\nrun times:\n"
for step in ["fill_activ", "fill_metal", "fill_topmetal", "merge", "density_before", "density_after"]:
    try:
        report += f"  {step}: {open(f'{out}/{step}.time').read().strip()}\n"
    except OSError:
        report += f"  {step}: not run\n"
open(f"{out}/fill_density.rpt", "w").write(report)
print(report)
sys.exit(1 if failed else 0)
PY
status=$?
[ $status -eq 0 ] && echo "FILL PASS" || echo "FILL FAIL"
exit $status
