import os
import re
import sys

import numpy
import odb

env = os.environ
switched = env["SWITCHED_INSTANCE"]
reach = float(env["SPARE_REACH"])
tie_fanout = int(env["SPARE_TIE_FANOUT"])
keepout_size = float(env["KEEPOUT_SIZE"])
roles = r"dff\d|icg|nand|nor|inv\d|mux|xor|aoi|oai|buf|and|or|lo\d+|hi\d+"
spare_name = re.compile(rf"^(?:(?P<pyr>{re.escape(switched)}/spare_)|(?P<aon>spare_aon_))(?P<cluster>.+)_(?P<role>{roles})$")
decaps = ("sg13g2_decap_8", "sg13g2_decap_4")
units = ("u_register_ring", "u_iso_clamp", "u_line_scheduler")


class Unreadable(Exception):
    pass


def leakage(path):
    # cell_leakage_power of each decap, in W
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(pW|nW|uW|mW)"?\s*;', text)
    if unit is None:
        raise Unreadable(f"{path}: no leakage_power_unit")
    scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}[unit.group(1)]
    values = {}
    for name in decaps:
        body = re.search(rf"cell\s*\(\s*\"?{name}\"?\s*\)\s*\{{(.*?)\n\s*\}}", text, re.S)
        power = body and re.search(r"cell_leakage_power\s*:\s*([0-9.eE+-]+)\s*;", body.group(1))
        if power is None:
            raise Unreadable(f"{path}: no cell_leakage_power for {name}")
        values[name] = float(power.group(1)) * scale
    return values


def read(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise Unreadable(f"{path} is not a database")
    return db


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def centre(inst):
    bbox = inst.getBBox()
    return ((bbox.xMin() + bbox.xMax()) / 2, (bbox.yMin() + bbox.yMax()) / 2)


def has_signal(master, direction=None):
    return any(m.getSigType() in ("SIGNAL", "CLOCK") and direction in (None, m.getIoType()) for m in master.getMTerms())


def power_net(inst):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() == "POWER":
            return iterm.getNet().getName() if iterm.getNet() is not None else "none"
    return "none"


def check(block, libraries):
    lines, failures = [], []

    def fail(kind, message):
        failures.append((kind, message))

    dbu = block.getDbUnitsPerMicron()
    fence = block.findGroup(env["FENCE_NAME"])
    if fence is None or fence.getRegion() is None:
        raise Unreadable(f"no fence {env['FENCE_NAME']}")
    fenced = {inst.getName() for inst in fence.getInsts()}
    keepouts = []
    for blockage in block.getBlockages():
        bbox = corners(blockage.getBBox())
        if not blockage.isSoft() and abs(bbox[2] - bbox[0] - keepout_size * dbu) < dbu and abs(bbox[3] - bbox[1] - keepout_size * dbu) < dbu:
            keepouts.append(bbox)
    if len(keepouts) != 1:
        raise Unreadable(f"{len(keepouts)} keep-outs of {keepout_size:g} um found, 1 expected")
    keepout = keepouts[0]
    core = block.getCoreArea()

    # spares, logic and decaps
    clusters = {}
    logic = {"AON": [], "PYR": []}
    placed_area = macro_area = 0
    spare_area = {"AON": 0, "PYR": 0}
    logic_area = {"AON": 0, "PYR": 0}
    counts = {}
    decap_count = {}
    decap_area = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
            continue
        name = inst.getName()
        if master.getName() in decaps:
            key = (power_net(inst), master.getName())
            decap_count[key] = decap_count.get(key, 0) + 1
            decap_area[key[0]] = decap_area.get(key[0], 0) + area
            continue
        if not has_signal(master):
            continue
        placed_area += area
        match = spare_name.match(name)
        if match is None:
            if "spare_" in name:
                raise Unreadable(f"{name} looks like a spare but its name does not parse")
            if has_signal(master, "OUTPUT"):
                domain = "PYR" if name in fenced else "AON"
                logic[domain].append(inst)
                logic_area[domain] += area
            continue
        domain = "PYR" if match.group("pyr") else "AON"
        clusters.setdefault((domain, match.group("cluster")), []).append(inst)
        spare_area[domain] += area
        counts[(domain, master.getName())] = counts.get((domain, master.getName()), 0) + 1

        # supply, fence and keep-out
        supply = "VDD_PYR" if domain == "PYR" else "VDD"
        if power_net(inst) != supply:
            fail("supply", f"{name} ({master.getName()}) has its power pin on {power_net(inst)}, {supply} expected")
        if (name in fenced) != (domain == "PYR"):
            fail("supply", f"{name} is {'inside' if name in fenced else 'outside'} the fence group, against its domain {domain}")
        bbox = corners(inst.getBBox())
        if bbox[0] < keepout[2] and keepout[0] < bbox[2] and bbox[1] < keepout[3] and keepout[1] < bbox[3]:
            fail("keepout", f"{name} lies in the keep-out")

    # per domain
    fanout_max = 0
    positions = {}
    for domain in ("AON", "PYR"):
        mine = {label: cells for (d, label), cells in clusters.items() if d == domain}
        lines.append(f"spare clusters {domain} {len(mine)}")
        if not mine:
            fail("domain", f"no spare cells in {domain}")
            continue
        for label, cells in mine.items():
            positions[(domain, label)] = numpy.mean(numpy.array([centre(inst) for inst in cells]), axis=0)
            for tie in cells:
                if not tie.getMaster().getName().startswith("sg13g2_tie"):
                    continue
                output = [iterm for iterm in tie.getITerms() if iterm.getMTerm().getSigType() == "SIGNAL"][0]
                loads = 0 if output.getNet() is None else sum(1 for iterm in output.getNet().getITerms() if iterm.isInputSignal())
                fanout_max = max(fanout_max, loads)
                if loads > tie_fanout:
                    fail("fanout", f"{tie.getName()} drives {loads} inputs, at most {tie_fanout} allowed")
        labels = sorted(mine)
        sites = numpy.array([positions[(domain, label)] for label in labels])
        points = numpy.array([centre(inst) for inst in logic[domain]])
        distance = numpy.abs(points[:, None, 0] - sites[None, :, 0]) + numpy.abs(points[:, None, 1] - sites[None, :, 1])
        nearest = numpy.min(distance, axis=1) / dbu
        farthest = int(numpy.argmax(nearest))
        cluster = labels[int(numpy.argmin(distance[farthest]))]
        lines.append(f"spare farthest {domain} {logic[domain][farthest].getName()} {nearest[farthest]:.1f} um from cluster {cluster}")
        beyond = int(numpy.count_nonzero(nearest > reach))
        if beyond:
            fail("reach", f"{beyond} {domain} logic cells lie farther than {reach:g} um from a {domain} cluster, the farthest at {nearest[farthest]:.1f} um")
        lines.append(f"spare area {domain} {spare_area[domain] / dbu**2:.1f} um2, {100 * spare_area[domain] / logic_area[domain]:.2f}% of the logic's {logic_area[domain] / dbu**2:.0f} um2")

        # clusters that would serve the usual changes
        if domain == "AON":
            for unit in units:
                members = [centre(inst) for inst in logic[domain] if inst.getName().startswith((unit + ".", unit + "/"))]
                if not members:
                    raise Unreadable(f"no cells of {unit}")
                x, y = numpy.mean(numpy.array(members), axis=0)
                gaps = (numpy.abs(sites[:, 0] - x) + numpy.abs(sites[:, 1] - y)) / dbu
                lines.append(f"spare nearest {unit} cluster spare_aon_{labels[int(numpy.argmin(gaps))]} {numpy.min(gaps):.1f} um from the unit's centre")

    for (domain, master), number in sorted(counts.items()):
        lines.append(f"spare cells {domain} {master} {number}")
    lines.append(f"spare tie fanout max {fanout_max}")
    free = core.dx() * core.dy() - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    total = spare_area["AON"] + spare_area["PYR"]
    lines.append(f"spare utilization {100 * (placed_area + macro_area) / free:.2f}% with spares, {100 * (placed_area + macro_area - total) / free:.2f}% without")

    # decaps by rail, and their leakage at each corner
    for rail in ("VDD", "VDD_PYR"):
        number = {name: decap_count.get((rail, name), 0) for name in decaps}
        power = {corner: sum(number[name] * values[name] for name in decaps) for corner, values in libraries.items()}
        lines.append(f"decap {rail} " + " ".join(f"{name} {number[name]}" for name in decaps)
                     + f" area {decap_area.get(rail, 0) / dbu**2:.1f} um2 leakage "
                     + " ".join(f"{corner} {power[corner] * 1e9:.1f} nW" for corner in libraries))
    stray = {key: number for key, number in decap_count.items() if key[0] not in ("VDD", "VDD_PYR")}
    for (rail, name), number in stray.items():
        fail("supply", f"{number} {name} on {rail}")
    return lines, failures


def run(path, libraries):
    db = read(path)
    lines, failures = check(db.getChip().getBlock(), libraries)
    for line in lines:
        print(line)
    for kind, message in failures:
        print(f"SPARE FAIL {message}")
    odb.dbDatabase.destroy(db)
    return len(failures) == 0


# bad inputs planted in a fresh copy of the database
def move_into_keepout(block):
    inst = next(i for i in block.getInsts() if spare_name.match(i.getName()) and i.getName().startswith(switched))
    keepout = [corners(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    keepout = min(keepout, key=lambda box: abs(box[2] - box[0] - keepout_size * block.getDbUnitsPerMicron()))
    inst.setLocation((keepout[0] + keepout[2]) // 2, (keepout[1] + keepout[3]) // 2)


def switched_on_vdd(block):
    inst = next(i for i in block.getInsts() if spare_name.match(i.getName()) and i.getName().startswith(switched))
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() == "POWER":
            iterm.connect(block.findNet("VDD"))


def tie_with_nine(block):
    ties = [i for i in block.getInsts() if spare_name.match(i.getName()) and i.getMaster().getName() == "sg13g2_tielo"]
    target = [iterm for iterm in ties[0].getITerms() if iterm.getMTerm().getSigType() == "SIGNAL"][0].getNet()
    for tie in ties[1:]:
        net = [iterm for iterm in tie.getITerms() if iterm.getMTerm().getSigType() == "SIGNAL"][0].getNet()
        for iterm in [iterm for iterm in net.getITerms() if iterm.isInputSignal()]:
            if sum(1 for load in target.getITerms() if load.isInputSignal()) >= tie_fanout + 1:
                return
            iterm.getInst().setDoNotTouch(False)
            iterm.connect(target)


def no_always_on_spares(block):
    for inst in [i for i in block.getInsts() if i.getName().startswith("spare_aon_")]:
        inst.setDoNotTouch(False)
        odb.dbInst.destroy(inst)


faults = [
    ("a switched spare moved into the keep-out", move_into_keepout, "keepout"),
    ("a switched spare's power pin on VDD", switched_on_vdd, "supply"),
    ("a tie driving 9 inputs", tie_with_nine, "fanout"),
    ("the always-on spares removed", no_always_on_spares, "domain"),
]


def fault_run(path, libraries):
    caught = 0
    for title, plant, kind in faults:
        db = read(path)
        block = db.getChip().getBlock()
        plant(block)
        lines, failures = check(block, libraries)
        seen = [message for found, message in failures if found == kind]
        print(f"fault {title}: {'caught' if seen else 'MISSED'}")
        for message in seen[:3]:
            print(f"  SPARE FAIL {message}")
        caught += bool(seen)
        odb.dbDatabase.destroy(db)
    print(f"spare report faults: {caught} of {len(faults)} caught")
    return caught == len(faults)


try:
    if not os.path.isfile(env["INPUT"]):
        raise Unreadable(f"no database {env['INPUT']}")
    libraries = {"typ": leakage(env["LIB_TYP"]), "slow": leakage(env["LIB_SLOW"])}
    if "--fault" in sys.argv[1:]:
        sys.exit(0 if fault_run(env["INPUT"], libraries) else 1)
    passed = run(env["INPUT"], libraries)
except (Unreadable, OSError, KeyError) as error:
    print(f"SPARE FAIL cannot read the input: {error}")
    sys.exit(1)
print(f"spare report: {'PASS' if passed else 'FAIL'}")
sys.exit(0 if passed else 1)
