import math
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
top = env["DESIGN"]

tech = Tech()
tech.readLef(env["TECH_LEF"])
for lef in env["CELL_LEF"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
for lib in env["LIB_SLOW"].split() + env["MACRO_LIBS_SLOW"].split():
    tech.readLiberty(lib)
design = Design(tech)
design.readVerilog(env["NETLIST"])
design.link(top)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


def snap(value, step):
    return value // step * step


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# buffers left by abc
design.evalTclString("remove_buffers")

# areas
switched_prefix = env["SWITCHED_INSTANCE"] + "/"
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
# every flop is placed as its scan twin, so the core is sized on the twins
twins = dict(pair.split(":") for pair in env["SCAN_TWINS"].split())
cell_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getName() in twins:
        master = tech.getDB().findMaster(twins[master.getName()])
    cell_area += master.getWidth() * master.getHeight()
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
cell_area_um2 = cell_area / dbu**2
macro_area_um2 = macro_area / dbu**2

# core and die
site = None
for lib in tech.getDB().getLibs():
    site = lib.findSite(env["SITE"]) or site
row_height = site.getHeight()
site_width = site.getWidth()
grid = tech.getDB().getTech().getManufacturingGrid()

keepout = um(float(env["KEEPOUT_SIZE"]))

# Release 1.2's outline is kept as fixed figures, so that the chip swaps the
# block in unchanged. Sized again from the netlist at 53%, a few thousand
# um2 more cells would add a row and move every pin.
die_width, die_height = (um(float(value)) for value in env["DIE_SIZE"].split())
core_lx, core_ly, core_ux, core_uy = (um(float(value)) for value in env["CORE_AREA"].split())
core_width = core_ux - core_lx
core_height = core_uy - core_ly
if die_width != 2 * die_height or core_lx % site_width or core_height % row_height:
    sys.exit(f"floorplan: die {env['DIE_SIZE']} and core {env['CORE_AREA']} are not a 2:1 die with a core on the site grid")

# level-0 column: four pairs, one channel each
# The memories' NWell and Metal4 reach their back edges, and their Metal2
# stops 0.025 um short of it, so two pairs standing back to back are kept
# SRAM_SEAM_GAP apart. The kit deck takes the two memories' array wells for
# different nets, so NW.b1 (1.8 um of p-well) is the widest rule involved.
sram_height = um(118.78)
seam = um(float(env["SRAM_SEAM_GAP"]))
channel = snap((core_height - 8 * sram_height - 3 * seam) // 4, grid)
channel_min = um(float(env["CHANNEL_MIN"]))
if channel < channel_min:
    sys.exit(
        f"floorplan: core height {core_height / dbu:.2f} um leaves L0 channels of "
        f"{channel / dbu:.2f} um, below {channel_min / dbu:.2f} um; the floorplan must be redesigned"
    )

design.evalTclString(
    f"initialize_floorplan -site {env['SITE']}"
    f" -die_area {{0 0 {die_width / dbu} {die_height / dbu}}}"
    f" -core_area {{{core_lx / dbu} {core_ly / dbu} {core_ux / dbu} {core_uy / dbu}}}"
)

# tracks: Metal1 to Metal5 on the cells' grid, top metals as the kit has them
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    design.evalTclString(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
design.evalTclString("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28")
design.evalTclString("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")


def place_macro(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(snap(x, grid), snap(y, grid))
    inst.setPlacementStatus("FIRM")


def find_macros(master_pattern, prefix):
    found = [
        inst
        for inst in macros
        if re.match(master_pattern, inst.getMaster().getName()) and inst.getName().startswith(prefix)
    ]
    return sorted(found, key=lambda inst: natural_key(inst.getName()))


# L0 column at the west edge: lower SRAM of a pair mirrored (pins north), upper R0 (pins south)
level0 = find_macros(r"RM_IHPSG13_1P_256x48", env["L0_PREFIX"])
if len(level0) != 8:
    sys.exit(f"floorplan: {len(level0)} level-0 SRAMs found under {env['L0_PREFIX']}, 8 expected")
channels = []
for pair in range(4):
    y = core_ly + pair * (2 * sram_height + channel + seam)
    place_macro(level0[2 * pair], core_lx, y, "MX")
    place_macro(level0[2 * pair + 1], core_lx, y + sram_height + channel, "R0")
    channels.append((y + sram_height, y + sram_height + channel))
column_ux = core_lx + level0[0].getMaster().getWidth()

# The write bus and the slot logic would otherwise be placed across the
# channels, and every net between two channels must then detour round the
# column. Soft blockages keep global placement out; legalisation may still
# use the rows for buffers and ties.
for low, high in channels:
    odb.dbBlockage.create(block, core_lx, low, column_ux, high).setSoft()

# fence of the switched domain
fence_lx = snap(int(die_width * float(env["FENCE_WEST_FRACTION"])), site_width)
fence_ux = snap(core_ux - um(float(env["FENCE_EAST_STRIP"])), site_width)
# an even row count puts a VSS rail, common to both domains, on the fence's south edge
fence_rows = int(round(um(float(env["FENCE_SOUTH_CORRIDOR"])) / row_height / 2)) * 2
fence_ly = core_ly + fence_rows * row_height
fence_uy = core_uy
fence_width = fence_ux - fence_lx

# L1 along the north edge: two facing pairs side by side
level1 = find_macros(r"RM_IHPSG13_1P_256x48", switched_prefix)
if len(level1) != 4:
    sys.exit(f"floorplan: {len(level1)} level-1 SRAMs found under {switched_prefix}, 4 expected")
l1_width = level1[0].getMaster().getWidth()
l1_gap = snap((fence_width - 2 * l1_width) // 3, site_width)
for pair in range(2):
    x = fence_lx + l1_gap + pair * (l1_width + l1_gap)
    place_macro(level1[2 * pair], x, core_uy - 2 * sram_height - channel, "MX")
    place_macro(level1[2 * pair + 1], x, core_uy - sram_height, "R0")
    # the correction logic would otherwise spread into the channel, and its
    # nets to the rows below must then detour round the pair
    odb.dbBlockage.create(block, x, core_uy - sram_height - channel, x + l1_width, core_uy - sram_height).setSoft()

# L2 side by side along the fence's south edge, pins north
level2 = find_macros(r"RM_IHPSG13_1P_256x32", switched_prefix)
if len(level2) != 2:
    sys.exit(f"floorplan: {len(level2)} level-2 SRAMs found under {switched_prefix}, 2 expected")
l2_width = level2[0].getMaster().getWidth()
l2_gap = snap((fence_width - 2 * l2_width) // 3, site_width)
for index, inst in enumerate(level2):
    place_macro(inst, fence_lx + l2_gap + index * (l2_width + l2_gap), fence_ly, "MX")

unplaced = [inst.getName() for inst in macros if not inst.getPlacementStatus() == "FIRM"]
if unplaced:
    sys.exit(f"floorplan: macros without a place: {' '.join(unplaced)}")

region = odb.dbRegion.create(block, env["FENCE_NAME"])
# the box reaches past the edge rail, or pdngen leaves that rail without vias
overlap = um(float(env["FENCE_RAIL_OVERLAP"]))
odb.dbBox.create(region, fence_lx, fence_ly - overlap, fence_ux, fence_uy + overlap)
region.setRegionType("EXCLUSIVE")
group = odb.dbGroup.create(block, env["FENCE_NAME"])
region.addGroup(group)
for inst in block.getInsts():
    if inst.getName().startswith(switched_prefix):
        group.addInst(inst)

# keep-out for the supply-droop monitor: no cells, nothing below Metal5
keepout_cx = die_width // 3
keepout_cy = die_height // 2
keepout_box = (
    snap(keepout_cx - keepout // 2, grid),
    snap(keepout_cy - keepout // 2, grid),
    snap(keepout_cx - keepout // 2, grid) + keepout,
    snap(keepout_cy - keepout // 2, grid) + keepout,
)
odb.dbBlockage.create(block, *keepout_box)
for name in env["KEEPOUT_LAYERS"].split():
    odb.dbObstruction.create(block, tech.getDB().getTech().findLayer(name), *keepout_box)

# rows: cut at macros with a halo, and at the keep-out
halo_x = um(float(env["MACRO_HALO_X"]))
halo_y = um(float(env["MACRO_HALO_Y"]))
# Below an SRAM the row's n-well at its top edge faces the SRAM's n-well,
# which reaches 0.225 um below its outline, so the rows keep further off
# there (NW.b1, 1.8 um).
halo_below = um(float(env["MACRO_HALO_BELOW"]))
# Rows stop KEEPOUT_CELL_GAP short of the keep-out's west and east edges,
# since some kit cells draw Metal1 a few nm past their outline. The rows that
# the keep-out's south and north edges cross are cut; the rows below and above
# it lie 0.39 and 0.81 um away.
cell_gap = um(float(env["KEEPOUT_CELL_GAP"]))
blocked = [(keepout_box[0] - cell_gap, keepout_box[1], keepout_box[2] + cell_gap, keepout_box[3])]
for inst in macros:
    box = inst.getBBox()
    blocked.append((box.xMin() - halo_x, box.yMin() - halo_below, box.xMax() + halo_x, box.yMax() + halo_y))
# rows end at the fence, with a gap between the two domains' rails
fence_gap = um(float(env["FENCE_ROW_GAP"]))
blocked.append((fence_lx - fence_gap, fence_ly, fence_lx, fence_uy))
blocked.append((fence_ux, fence_ly, fence_ux + fence_gap, fence_uy))
min_row = um(float(env["ROW_MIN_WIDTH"]))
for row in list(block.getRows()):
    box = row.getBBox()
    spans = [(box.xMin(), box.xMax())]
    for lx, ly, ux, uy in blocked:
        if uy <= box.yMin() or ly >= box.yMax():
            continue
        cut = []
        for start, end in spans:
            if ux <= start or lx >= end:
                cut.append((start, end))
                continue
            if lx > start:
                cut.append((start, lx))
            if ux < end:
                cut.append((ux, end))
        spans = cut
    if spans == [(box.xMin(), box.xMax())]:
        continue
    name = row.getName()
    origin_x, origin_y = row.getOrigin()
    orient = row.getOrient()
    odb.dbRow.destroy(row)
    for index, (start, end) in enumerate(spans):
        start = origin_x + -(-(start - origin_x) // site_width) * site_width
        sites = (end - start) // site_width
        if sites * site_width < min_row:
            continue
        odb.dbRow.create(block, f"{name}_{index}", site, start, origin_y, orient, "HORIZONTAL", sites, site_width)

# pins by interface
ports = sorted((bterm.getName() for bterm in block.getBTerms()), key=natural_key)


def group_of(pattern):
    return [name for name in ports if re.fullmatch(pattern, name)]


def spread(names, edge, start, end):
    if not names:
        return
    step = (end - start) / len(names)
    for index, name in enumerate(names):
        position = start + (index + 0.5) * step
        if edge in ("west", "east"):
            layer = env["PIN_LAYER_HORIZONTAL"]
            x = 0 if edge == "west" else die_width
            y = int(round(position / um(0.42))) * um(0.42)
        else:
            layer = env["PIN_LAYER_VERTICAL"]
            y = 0 if edge == "south" else die_height
            x = int(round(position / um(0.48))) * um(0.48)
        size = "0.28 1.0" if edge in ("north", "south") else "1.0 0.28"
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x / dbu} {y / dbu}}}"
            f" -pin_size {{{size}}} -force_to_die_boundary -placed_status"
        )


raw = group_of(r"raw_.*")
rgb = group_of(r"rgb_.*")
ring = group_of(r"ring_.*") + group_of(r"pwr_.*")
clock = group_of(r"pclk|rst_n")
test = group_of(r"scan_.*|test_mode")

mouth_ly, mouth_uy = channels[2]
spread(raw, "west", mouth_ly + um(5), mouth_uy - um(5))
spread(rgb, "east", core_ly + core_height // 4, core_uy - core_height // 4)
middle = die_width // 2
spread(clock, "south", middle - um(10), middle + um(10))
spread(ring, "south", middle + um(60), middle + um(60) + len(ring) * um(12))
spread(test, "north", column_ux + um(20), fence_lx - um(20))

placed = {name for name in raw + rgb + ring + clock + test}
missing = [name for name in ports if name not in placed]
if missing:
    sys.exit(f"floorplan: ports on no interface side: {' '.join(missing)}")

# report
with open(env["REPORT"], "w") as report:
    core_um2 = core_width * core_height / dbu**2
    free_um2 = core_um2 - (keepout / dbu) ** 2
    report.write(f"die_um {die_width / dbu:.2f} {die_height / dbu:.2f}\n")
    report.write(f"core_um {core_lx / dbu:.2f} {core_ly / dbu:.2f} {core_ux / dbu:.2f} {core_uy / dbu:.2f}\n")
    report.write(f"cell_area_um2 {cell_area_um2:.0f}\n")
    report.write(f"macro_area_um2 {macro_area_um2:.0f}\n")
    report.write(f"utilization_pct {100 * (cell_area_um2 + macro_area_um2) / free_um2:.2f}\n")
    report.write(f"l0_channel_um {channel / dbu:.3f}\n")
    report.write(f"fence_um {fence_lx / dbu:.2f} {fence_ly / dbu:.2f} {fence_ux / dbu:.2f} {fence_uy / dbu:.2f}\n")
    report.write(f"keepout_um {' '.join(f'{value / dbu:.2f}' for value in keepout_box)}\n")
    report.write(f"fence_instances {len(group.getInsts())}\n")

design.writeDb(env["OUTPUT"])
