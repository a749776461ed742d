import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("def_file")
parser.add_argument("work")
parser.add_argument("--top", default="demosaic")
parser.add_argument("--region", default="PD_PYR")
parser.add_argument("--switched", default="u_pyramid")
parser.add_argument("--size", type=float, default=60.0)
parser.add_argument("--margin", type=float, default=5.0)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--fault", action="store_true")
arguments = parser.parse_args()

# fence, die, rows and memories from the DEF
text = open(arguments.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
region = re.search(rf"^\s*-\s+{arguments.region}\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
if not region:
    sys.exit(f"domain drc: region {arguments.region} not found in {arguments.def_file}")
fence_lx, fence_ly, fence_ux, fence_uy = (int(value) / units for value in region.groups())
rows = [(int(x) / units, int(y) / units, orient)
        for x, y, orient in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+)", text, re.M)]
memories = [(name.replace("\\", ""), master, int(x) / units, int(y) / units)
            for name, master, x, y in re.findall(
                r"^\s*-\s+(\S+)\s+(RM_IHPSG13_\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)]

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"domain drc: cell {arguments.top} not in {arguments.gds}")
dbu = layout.dbu

# The fault puts a two-site fill cell at the end of an always-on row in the
# middle of the fence's west edge, 1.44 um short of the fence, where the rows
# ended before they kept 2.40 um off it.
fault_y = None
if arguments.fault:
    middle = (fence_ly + fence_uy) / 2
    starts = [(abs(y - middle), y, orient) for x, y, orient in rows if abs(x - fence_lx) < 1e-6]
    if not starts:
        sys.exit("domain drc: no row starts on the fence's west edge")
    _, fault_y, orient = min(starts)
    filler = layout.cell("sg13g2_fill_2")
    if filler is None:
        sys.exit(f"domain drc: sg13g2_fill_2 has no layout in {arguments.gds}")
    x = fence_lx - 1.44 - 2 * 0.48
    mirrored = orient == "FS"
    top.insert(db.DCellInstArray(filler.cell_index(), db.DCplxTrans(1, 0, mirrored, x, fault_y + (3.78 if mirrored else 0))))
    print(f"domain drc fault: sg13g2_fill_2 at ({x:.2f}, {fault_y:.2f}) {orient}")

failures = 0

# Wells of the two supplies over the whole die. The kit deck's connectivity
# runs through each transistor's active area from source to drain, so on the
# whole die the wells of both supplies join one net through the devices and
# VSS, and its rules between wells of different nets find nothing. Here the
# wells are split by supply instead: inside the fence (rows and memories of
# VDD_PYR) or clear of it.
um = 1 / dbu
nwell = db.Region(top.begin_shapes_rec(layout.layer(31, 0)))
nwell.merge()
fence = db.Box(int(round(fence_lx * um)), int(round(fence_ly * um)), int(round(fence_ux * um)), int(round(fence_uy * um)))
reach = fence.enlarged(int(round(1.0 * um)), int(round(1.0 * um)))
switched_wells = db.Region()
always_on_wells = db.Region()
straddling = []
for polygon in nwell.each():
    box = polygon.bbox()
    if reach.contains(box.p1) and reach.contains(box.p2):
        switched_wells.insert(polygon)
    elif not box.overlaps(fence):
        always_on_wells.insert(polygon)
    else:
        straddling.append(box)
block = db.Region(top.begin_shapes_rec(layout.layer(32, 21)))


def buried(wells):
    # the deck's buried layer under wide wells
    return wells.sized(int(round(-1.495 * um))).sized(int(round(0.495 * um))) - block


rules = [
    ("NW.b1", always_on_wells.separation_check(switched_wells, int(round(1.8 * um)))),
    ("NBL.c", buried(always_on_wells).separation_check(buried(switched_wells), int(round(3.2 * um)))),
    ("NBL.d", buried(always_on_wells).separation_check(switched_wells, int(round(2.2 * um)))
     + buried(switched_wells).separation_check(always_on_wells, int(round(2.2 * um)))),
]
found = []
for rule, pairs in rules:
    if pairs.count():
        first = next(iter(pairs.each())).bbox().to_dtype(dbu)
        found.append(f"{rule} {pairs.count()}, first at ({first.center().x:.2f}, {first.center().y:.2f})")
if straddling:
    found.append(f"{len(straddling)} wells across the fence edge, first at {straddling[0].to_dtype(dbu)}")
status = "FAIL" if found else "pass"
print(f"{status} wells by supply: {switched_wells.count()} VDD_PYR and {always_on_wells.count()} VDD wells, "
      f"{'; '.join(found) or 'NW.b1 1.8, NBL.c 3.2 and NBL.d 2.2 um kept'}")
failures += 1 if found else 0

# The kit's main and extra rules on windows where the two supplies meet:
# each fence edge at its south end, a third and two thirds of its height and
# its north end, each level-2 memory's corners on the fence's south edge, and
# that edge between and beside them. Markers within the margin of a window's
# cut lines, and those inside a cell that the cut has clipped, are listed
# apart. The fault's window is its row on the west edge.
half = arguments.size / 2
height = fence_uy - fence_ly
centres = []
for label, x in (("west", fence_lx), ("east", fence_ux)):
    centres.append((f"{label}_south", x, fence_ly + half))
    centres.append((f"{label}_third", x, fence_ly + height / 3))
    centres.append((f"{label}_two_thirds", x, fence_ly + 2 * height / 3))
    centres.append((f"{label}_north", x, fence_uy - half))
south_edge = []
for name, master, x, y in memories:
    cell = layout.cell(master)
    if cell is None:
        sys.exit(f"domain drc: memory {master} has no layout in {arguments.gds}")
    width = cell.dbbox().width()
    if name.startswith(arguments.switched) and y - fence_ly < arguments.size:
        centres.append((f"{name}_southwest", x, y))
        centres.append((f"{name}_southeast", x + width, y))
        south_edge.append((x, x + width))
south_edge.sort()
points = [fence_lx] + [edge for span in south_edge for edge in span] + [fence_ux]
for index in range(0, len(points), 2):
    centres.append((f"south_{index // 2}", (points[index] + points[index + 1]) / 2, fence_ly))
if arguments.fault:
    centres = [("fault", fence_lx, fault_y)]

os.makedirs(arguments.work, exist_ok=True)
deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc")
inner_markers = 0
cut_markers = 0
for label, x, y in centres:
    window = db.DBox(x - half, y - half, x + half, y + half)
    name = re.sub(r"[^A-Za-z0-9_]", "_", label)
    clip = layout.clip(top.cell_index(), window.to_itype(dbu))
    layout.cell(clip).name = f"window_{name}"
    path = os.path.join(arguments.work, f"{name}.gds")
    options = db.SaveLayoutOptions()
    options.select_cell(clip)
    layout.write(path, options)
    # the clip's own cells go, the layout's cells stay for the next window
    layout.prune_cell(clip, -1)

    # density is a whole-die measure, made by the fill-density script
    run_dir = os.path.join(arguments.work, name)
    subprocess.run(["rm", "-rf", run_dir])
    with open(os.path.join(arguments.work, f"{name}.log"), "w") as log:
        result = subprocess.run(
            [sys.executable, os.path.join(deck_dir, "run_drc.py"), f"--path={path}", f"--topcell=window_{name}",
             f"--run_dir={run_dir}", f"--mp={arguments.jobs}", "--no_density"],
            stdout=log, stderr=subprocess.STDOUT)

    # run_drc.py exits 1 on markers; every table's run, the extra rules'
    # included, must have completed, and their markers are in one report
    files = sorted(os.listdir(run_dir)) if os.path.isdir(run_dir) else []
    reports = [os.path.join(run_dir, file) for file in files if file.endswith("_full.lyrdb")]
    tables = [file for file in files if file.endswith(".log") and not file.startswith("drc_run_")]
    unfinished = [file for file in tables if "completed in" not in open(os.path.join(run_dir, file)).read()]
    ran_main = any(file.endswith("_nwell.log") for file in tables) and any(file.endswith("_nbulay.log") for file in tables)
    ran_extra = any(file.endswith("_sg13g2_maximal.log") for file in tables)
    if result.returncode not in (0, 1) or len(reports) != 1 or unfinished or not ran_main or not ran_extra:
        print(f"FAIL {label}: run_drc.py exit {result.returncode}, {len(reports)} reports, {len(tables)} tables, "
              f"unfinished {' '.join(unfinished) or 'none'}, main rules {ran_main}, extra rules {ran_extra}")
        failures += 1
        continue

    inner = window.enlarged(-arguments.margin, -arguments.margin)
    counted = {}
    at_cut = {}
    for item in ElementTree.parse(reports[0]).getroot().iter("item"):
        rule = item.findtext("category").strip("'")
        cell = item.findtext("cell")
        numbers = [float(number) for value in item.iter("value")
                   for number in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
        if len(numbers) < 2:
            print(f"FAIL {label}: unread marker of {rule}")
            failures += 1
            continue
        box = db.DBox(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        if cell == f"window_{name}":
            place = f"({box.center().x:.3f}, {box.center().y:.3f})"
            target = counted if inner.contains(box.center()) else at_cut
        elif "$" in cell:
            place = f"in {cell}"
            target = at_cut
        else:
            place = f"in {cell}"
            target = counted
        target.setdefault(rule, []).append(place)
    inner_markers += sum(len(places) for places in counted.values())
    cut_markers += sum(len(places) for places in at_cut.values())
    summary = " ".join(f"{rule} {len(places)} first {places[0]}" for rule, places in sorted(counted.items()))
    cut = " ".join(f"{rule} {len(places)}" for rule, places in sorted(at_cut.items()))
    print(f"{'FAIL' if counted else 'pass'} {label}: window ({window.left:.2f}, {window.bottom:.2f}) to "
          f"({window.right:.2f}, {window.top:.2f}), {len(tables)} tables with the extra rules: {summary or 'no marker'}"
          + (f"; at the cut, not counted: {cut}" if cut else ""))

failures += 1 if inner_markers else 0
print(f"domain drc: wells by supply and {len(centres)} windows, {inner_markers} markers in the windows, "
      f"{cut_markers} at the cut, {failures} failed")
sys.exit(1 if failures else 0)
