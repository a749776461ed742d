import heapq
import os
import sys

import numpy
import odb
from openroad import Design, Tech

env = os.environ
tech = Tech()
design = Design(tech)
design.readDb(env["INPUT"])
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()
fence = block.findGroup(env["FENCE_NAME"])
switched = env["SWITCHED_INSTANCE"]
cover = float(env["SPARE_COVER"]) * dbu
reach = float(env["SPARE_REACH"]) * dbu
tie_fanout = int(env["SPARE_TIE_FANOUT"])
pitch = float(env["SPARE_PITCH"]) * dbu


def fail(message):
    sys.exit(f"spares: {message}")


# cluster contents
# Every input not named here is tied low. The flip-flops' scan pins are left
# to the stitch step, and their clock to the domain's clock net.
flop_pins = {"RESET_B": 1, "CLK": "clock", "SCD": None, "SCE": None}
contents = [
    ("dff0", "sg13g2_sdfrbp_1", flop_pins),
    ("dff1", "sg13g2_sdfrbp_1", flop_pins),
    ("icg", "sg13g2_slgcp_1", {}),
    ("nand", "sg13g2_nand2_1", {}),
    ("nor", "sg13g2_nor2_1", {}),
    ("inv0", "sg13g2_inv_1", {}),
    ("inv1", "sg13g2_inv_1", {}),
    ("mux", "sg13g2_mux2_1", {}),
    ("xor", "sg13g2_xor2_1", {}),
    ("aoi", "sg13g2_a21oi_1", {}),
    ("oai", "sg13g2_o21ai_1", {}),
    ("buf", "sg13g2_buf_8", {}),
]
clamp_contents = [
    ("and", "sg13g2_and2_1", {}),
    ("or", "sg13g2_or2_1", {}),
]
tie_masters = {0: db.findMaster("sg13g2_tielo"), 1: db.findMaster("sg13g2_tiehi")}
for role, name, pins in contents + clamp_contents:
    if db.findMaster(name) is None:
        fail(f"master {name} is not in the kit's LEF")
if None in tie_masters.values():
    fail("no tie cells in the kit's LEF")

# domains of the placed logic
fenced = {inst.getName() for inst in fence.getInsts()}
box = fence.getRegion().getBoundaries()[0]
core = block.getCoreArea()
row_height = block.getRows()[0].getSite().getHeight()
site_width = block.getRows()[0].getSite().getWidth()


def is_logic(inst):
    if inst.getMaster().isBlock():
        return False
    return any(m.getSigType() in ("SIGNAL", "CLOCK") and m.getIoType() == "OUTPUT" for m in inst.getMaster().getMTerms())


def centre(inst):
    bbox = inst.getBBox()
    return ((bbox.xMin() + bbox.xMax()) / 2, (bbox.yMin() + bbox.yMax()) / 2)


# Global placement leaves some cells on the wrong side of the fence, and
# detailed placement moves them to its nearest edge (leave_fence and
# enter_fence), so the cover takes them where they will go.
def settled(inst, domain):
    x, y = centre(inst)
    inside = box.xMin() < x < box.xMax() and box.yMin() < y < box.yMax()
    if domain == "PYR" and not inside:
        return (min(max(x, box.xMin()), box.xMax()), min(max(y, box.yMin()), box.yMax()))
    if domain == "AON" and inside:
        to_west, to_east, to_south = x - box.xMin(), box.xMax() - x, y - box.yMin()
        if to_south <= to_west and to_south <= to_east:
            return (x, box.yMin() - 2 * row_height)
        return (box.xMin(), y) if to_west <= to_east else (box.xMax(), y)
    return (x, y)


logic = {"PYR": [], "AON": []}
for inst in block.getInsts():
    if inst.getName().startswith(("spare_aon_", f"{switched}/spare_")):
        fail(f"{inst.getName()} exists already: the input has spares")
    if is_logic(inst):
        logic["PYR" if inst.getName() in fenced else "AON"].append(inst)

# areas a cluster may not touch
halo_x = float(env["MACRO_HALO_X"]) * dbu
halo_y = float(env["MACRO_HALO_Y"]) * dbu
halo_below = float(env["MACRO_HALO_BELOW"]) * dbu
margin = row_height
blocked = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        bbox = inst.getBBox()
        blocked.append((bbox.xMin() - halo_x, bbox.yMin() - halo_below, bbox.xMax() + halo_x, bbox.yMax() + halo_y))
channels = []
for blockage in block.getBlockages():
    bbox = blockage.getBBox()
    (channels if blockage.isSoft() else blocked).append((bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def cluster_size(domain):
    widths = [db.findMaster(name).getWidth() for _, name, _ in contents]
    if domain == "AON":
        widths += [db.findMaster(name).getWidth() for _, name, _ in clamp_contents]
    return sum(widths) + 5 * tie_masters[0].getWidth()


rows_per_cluster = 3


def footprint(x, y, domain):
    width = cluster_size(domain) / rows_per_cluster + 4 * site_width
    height = rows_per_cluster * row_height
    return (x - width / 2, y - height / 2, x + width / 2, y + height / 2)


# 0: not allowed, 1: open rows, 2: a routing channel between SRAMs
def allowed(x, y, domain):
    area = footprint(x, y, domain)
    wide = (area[0] - margin, area[1] - margin, area[2] + margin, area[3] + margin)
    if wide[0] < core.xMin() or wide[1] < core.yMin() or wide[2] > core.xMax() or wide[3] > core.yMax():
        return 0
    inside = wide[0] >= box.xMin() and wide[2] <= box.xMax() and wide[1] >= box.yMin() and wide[3] <= box.yMax()
    if domain == "PYR" and not inside:
        return 0
    if domain == "AON" and overlaps(wide, (box.xMin(), box.yMin(), box.xMax(), box.yMax())):
        return 0
    if any(overlaps(wide, other) for other in blocked):
        return 0
    return 2 if any(overlaps(wide, other) for other in channels) else 1


def candidates(domain, kind):
    sites = []
    y = core.yMin() + pitch / 2
    while y < core.yMax():
        x = core.xMin() + pitch / 2
        while x < core.xMax():
            if allowed(x, y, domain) == kind:
                sites.append((x, y))
            x += pitch
        y += pitch
    # in order of x, then y, so the heap breaks ties by position
    sites = numpy.array(sites).reshape(-1, 2)
    return sites[numpy.lexsort((sites[:, 1], sites[:, 0]))]


# extra clusters beside the control that changes most often
extras = [
    ("sequencer", "u_power_sequencer", "pclk"),
    ("ring", "u_register_ring", "ring_clk"),
    ("clamp", "u_iso_clamp", "pclk"),
]


def unit_centre(prefix):
    points = [centre(inst) for inst in logic["AON"] if inst.getName().startswith((prefix + ".", prefix + "/"))]
    if not points:
        fail(f"no cells of {prefix}")
    return numpy.mean(numpy.array(points), axis=0)


def distances(site, points):
    return numpy.abs(points[:, 0] - site[0]) + numpy.abs(points[:, 1] - site[1])


def greedy_cover(points, sites, covered):
    # lazy greedy: a stale gain is an upper bound, and equal gains go to the
    # lowest site, so the choice depends on the placement alone
    reached = [numpy.nonzero(distances(site, points) <= cover)[0] for site in sites]
    heap = [(-numpy.count_nonzero(~covered[members]), index) for index, members in enumerate(reached)]
    heap = [entry for entry in heap if entry[0] < 0]
    heapq.heapify(heap)
    chosen = []
    while not covered.all() and heap:
        stale, index = heapq.heappop(heap)
        gain = numpy.count_nonzero(~covered[reached[index]])
        if gain == 0:
            continue
        if gain < -stale:
            heapq.heappush(heap, (-gain, index))
            continue
        chosen.append(index)
        covered[reached[index]] = True
    return [reached[index] for index in chosen], [index for index in chosen]


# Greedy leaves pairs of clusters that share the ends of a thin channel or
# strip. Two clusters whose points, those that no other cluster reaches,
# all lie within reach of one site are replaced by that site, until no pair
# merges. Pairs are tried in index order, so the result stays deterministic.
def merge_pairs(points, sites, reached, chosen, fixed):
    while True:
        count = fixed.astype(int)
        for members in reached:
            count[members] += 1
        merged = False
        for first in range(len(chosen)):
            for second in range(first + 1, len(chosen)):
                a, b = sites[chosen[first]], sites[chosen[second]]
                if abs(a[0] - b[0]) + abs(a[1] - b[1]) > 2 * cover:
                    continue
                both = numpy.concatenate((reached[first], reached[second]))
                shared = numpy.zeros(len(points), dtype=int)
                numpy.add.at(shared, both, 1)
                alone = numpy.nonzero((shared > 0) & (count == shared))[0]
                near = numpy.nonzero(distances(((a[0] + b[0]) / 2, (a[1] + b[1]) / 2), sites) <= 2 * cover)[0]
                if len(alone):
                    far = numpy.max(numpy.abs(sites[near, None, 0] - points[None, alone, 0])
                                    + numpy.abs(sites[near, None, 1] - points[None, alone, 1]), axis=1)
                    near = near[far <= cover]
                if len(near) == 0:
                    continue
                gains = [numpy.count_nonzero(distances(sites[index], points) <= cover) for index in near]
                site = near[int(numpy.argmax(gains))]
                members = numpy.nonzero(distances(sites[site], points) <= cover)[0]
                chosen[first:first + 1] = [site]
                reached[first:first + 1] = [members]
                del chosen[second], reached[second]
                merged = True
                break
            if merged:
                break
        if not merged:
            return chosen


# Port buffers, tie cells at the SRAM pins and repair buffers come after this
# step, in the channels and along the core edges too, so the cover also takes
# points on every row at a 10 um pitch.
def row_points(domain):
    points = []
    for row in block.getRows():
        bbox = row.getBBox()
        y = (bbox.yMin() + bbox.yMax()) / 2
        x = bbox.xMin() + 5 * dbu
        while x < bbox.xMax():
            inside = box.xMin() < x < box.xMax() and box.yMin() < y < box.yMax()
            hidden = any(a[0] <= x <= a[2] and a[1] <= y <= a[3] for a in blocked)
            if inside == (domain == "PYR") and not hidden:
                points.append((x, y))
            x += 10 * dbu
    return points


# Sites in the routing channels between SRAMs compete with the open rows,
# since the channels hold ties and repair buffers once the stage after this
# one has run. The extra clusters take the open site nearest their unit.
clusters = []
for domain in ("AON", "PYR"):
    open_sites = candidates(domain, 1)
    channel_sites = candidates(domain, 2)
    if len(open_sites) == 0:
        fail(f"no allowed cluster site in {domain}")
    points = numpy.array([settled(inst, domain) for inst in logic[domain]] + row_points(domain))
    covered = numpy.zeros(len(points), dtype=bool)
    if domain == "AON":
        for label, prefix, clock in extras:
            target = unit_centre(prefix)
            x, y = open_sites[numpy.argmin(numpy.abs(open_sites[:, 0] - target[0]) + numpy.abs(open_sites[:, 1] - target[1]))]
            covered |= numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y) <= cover
            clusters.append((domain, label, clock, (x, y)))
    sites = numpy.concatenate((open_sites, channel_sites))
    fixed = covered.copy()
    reached, chosen = greedy_cover(points, sites, covered)
    chosen = [tuple(sites[index]) for index in merge_pairs(points, sites, reached, chosen, fixed)]
    if not covered.all():
        x, y = points[int(numpy.argmin(covered))] / dbu
        fail(f"{numpy.count_nonzero(~covered)} {domain} cells or row points lie beyond {cover / dbu:.0f} um of every "
             f"allowed cluster site, first at ({x:.1f}, {y:.1f})")
    clock = "pclk" if domain == "AON" else None
    for number, site in enumerate(chosen):
        clusters.append((domain, str(number), clock, site))

# clock nets
pclk = block.findBTerm("pclk").getNet()
ring_clk = block.findBTerm("ring_clk").getNet()
switched_clocks = {}
for inst in logic["PYR"]:
    pin = inst.findITerm("CLK")
    if pin is not None and pin.getNet() is not None and inst.getMaster().getName().startswith("sg13g2_sdf"):
        switched_clocks[pin.getNet().getName()] = switched_clocks.get(pin.getNet().getName(), 0) + 1
# the domain clock gate's output, which clocks the registers of the switched
# instance that no inner gate holds
domain_clock = None
for inst in block.getInsts():
    if inst.getMaster().getName() == "sg13g2_slgcp_1" and inst.getName() not in fenced:
        net = inst.findITerm("GCLK").getNet()
        if net is not None and net.getName() in switched_clocks:
            domain_clock = net
if domain_clock is None:
    fail("no always-on clock gate drives the switched registers")
clock_nets = {"pclk": pclk, "ring_clk": ring_clk, None: domain_clock}

# supplies
supply = {name: block.findNet(name) for name in ("VDD", "VDD_PYR", "VSS")}
if None in supply.values():
    fail("supply nets VDD, VDD_PYR and VSS must exist")


def connect_supply(inst, domain):
    for iterm in inst.getITerms():
        kind = iterm.getMTerm().getSigType()
        if kind == "POWER":
            iterm.connect(supply["VDD_PYR" if domain == "PYR" else "VDD"])
            iterm.setSpecial()
        elif kind == "GROUND":
            iterm.connect(supply["VSS"])
            iterm.setSpecial()


# cells, ties and their rows
counts = {}
area = {"AON": 0, "PYR": 0}
for domain, label, clock, (x, y) in clusters:
    prefix = f"{switched}/spare_{label}_" if domain == "PYR" else f"spare_aon_{label}_"
    cells = []
    loads = {0: [], 1: []}
    for role, name, pins in contents + (clamp_contents if domain == "AON" else []):
        inst = odb.dbInst.create(block, db.findMaster(name), prefix + role)
        cells.append(inst)
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() not in ("SIGNAL", "CLOCK") or mterm.getIoType() != "INPUT":
                continue
            value = pins.get(mterm.getName(), 0)
            if value == "clock":
                iterm.connect(clock_nets[clock])
            elif value is not None:
                loads[value].append(iterm)
    ties = []
    for value, group in loads.items():
        for first in range(0, len(group), tie_fanout):
            kind = "lo" if value == 0 else "hi"
            tie = odb.dbInst.create(block, tie_masters[value], f"{prefix}{kind}{first // tie_fanout}")
            net = odb.dbNet.create(block, f"{prefix}{kind}{first // tie_fanout}_net")
            for iterm in tie.getITerms():
                if iterm.getMTerm().getSigType() == "SIGNAL":
                    iterm.connect(net)
            for iterm in group[first:first + tie_fanout]:
                iterm.connect(net)
            ties.append(tie)
    cells += ties

    # three rows around the site, on the row and site grid
    row_width = sum(inst.getMaster().getWidth() for inst in cells) / rows_per_cluster
    left = x - row_width / 2
    bottom = core.yMin() + round((y - row_height * 1.5 - core.yMin()) / row_height) * row_height
    row, cursor = 0, left
    for inst in cells:
        if cursor + inst.getMaster().getWidth() > left + row_width + site_width and row < rows_per_cluster - 1:
            row, cursor = row + 1, left
        column = core.xMin() + round((cursor - core.xMin()) / site_width) * site_width
        inst.setLocation(int(column), int(bottom + row * row_height))
        inst.setPlacementStatus("PLACED")
        cursor += inst.getMaster().getWidth()
        connect_supply(inst, domain)
        if domain == "PYR":
            fence.addInst(inst)
        if not inst.getMaster().getName().startswith("sg13g2_sdf"):
            inst.setDoNotTouch(True)
        key = (domain, inst.getMaster().getName())
        counts[key] = counts.get(key, 0) + 1
        area[domain] += inst.getMaster().getWidth() * inst.getMaster().getHeight()

# every logic cell within reach of a cluster of its own domain
report = [f"spare clock {name} {net.getName()}" for name, net in (("AON", pclk), ("ring", ring_clk), ("PYR", domain_clock))]
for domain in ("AON", "PYR"):
    sites = numpy.array([site for d, _, _, site in clusters if d == domain])
    points = numpy.array([settled(inst, domain) for inst in logic[domain]])
    distance = numpy.min(numpy.abs(points[:, None, 0] - sites[None, :, 0]) + numpy.abs(points[:, None, 1] - sites[None, :, 1]), axis=1)
    farthest = int(numpy.argmax(distance))
    logic_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in logic[domain])
    report.append(f"spare clusters {domain} {len(sites)}")
    report.append(f"spare area {domain} {area[domain] / dbu**2:.1f} um2, {100 * area[domain] / logic_area:.2f}% of the logic's")
    report.append(f"spare farthest {domain} {logic[domain][farthest].getName()} {distance[farthest] / dbu:.1f} um")
    if distance[farthest] > reach:
        fail(f"{logic[domain][farthest].getName()} lies {distance[farthest] / dbu:.1f} um from the nearest {domain} cluster")
for (domain, master), number in sorted(counts.items()):
    report.append(f"spare cells {domain} {master} {number}")
with open(env["REPORT"], "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))
design.writeDb(env["OUTPUT"])
