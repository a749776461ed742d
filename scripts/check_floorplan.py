import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
grid = tech.getDB().getTech().getManufacturingGrid()
failures = []


def um(value):
    return value / dbu



def wire_points(wire):
    # (layer name, x, y) of every point and via of a routed wire
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer()
            yield decoder.getTechVia().getBottomLayer().getName(), None, None
        elif opcode == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer()
            yield decoder.getVia().getBottomLayer().getName(), None, None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT) and layer is not None:
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            yield layer.getName(), point[0], point[1]

def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def overlaps(box, area):
    return box.xMin() < area[2] and box.xMax() > area[0] and box.yMin() < area[3] and box.yMax() > area[1]


die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
switched = env["SWITCHED_INSTANCE"] + "/"

# die shape
report("die", die.dx() == 2 * die.dy(), f"{um(die.dx()):.2f} x {um(die.dy()):.2f} um, 2:1 wanted")

# outline as fixed in the settings
outline = [die.dx(), die.dy(), core.xMin(), core.yMin(), core.xMax(), core.yMax()]
fixed = [int(round(float(value) * dbu)) for value in (env["DIE_SIZE"] + " " + env["CORE_AREA"]).split()]
report("outline", outline == fixed, f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, core "
       f"{' '.join(f'{um(value):.2f}' for value in outline[2:])} um, fixed at {env['DIE_SIZE']} and {env['CORE_AREA']}")

# keep-out, placed as the floorplan derives it
size = int(round(float(env["KEEPOUT_SIZE"]) * dbu))
keepout_lx = (die.dx() // 3 - size // 2) // grid * grid
keepout_ly = (die.dy() // 2 - size // 2) // grid * grid
keepout = (keepout_lx, keepout_ly, keepout_lx + size, keepout_ly + size)
inside = [inst.getName() for inst in insts if overlaps(inst.getBBox(), keepout)]
report("keepout cells", not inside, f"{len(inside)} instances in the keep-out {' '.join(inside[:5])}")
blockage = any(
    not blockage.isSoft() and blockage.getBBox().xMin() <= keepout[0] and blockage.getBBox().xMax() >= keepout[2]
    and blockage.getBBox().yMin() <= keepout[1] and blockage.getBBox().yMax() >= keepout[3]
    for blockage in block.getBlockages()
)
report("keepout blockage", blockage, "hard placement blockage over the keep-out")
low_layers = set(env["KEEPOUT_LAYERS"].split())
covered = {
    obstruction.getBBox().getTechLayer().getName()
    for obstruction in block.getObstructions()
    if overlaps(obstruction.getBBox(), keepout) and obstruction.getBBox().getTechLayer() is not None
}
report("keepout obstructions", low_layers <= covered, f"routing obstructions on {' '.join(sorted(covered & low_layers))}")
shapes = 0
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            else:
                layers = {box.getTechLayer().getName()}
            if layers & low_layers and overlaps(box, keepout):
                shapes += 1
    wire = net.getWire()
    if wire is not None:
        for layer, x, y in wire_points(wire):
            if layer in low_layers and x is not None and overlaps(odb.Rect(x, y, x, y), keepout):
                shapes += 1
rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), keepout)]
report("keepout shapes", shapes == 0 and not rows, f"{shapes} shapes below Metal5 and {len(rows)} rows in the keep-out")
# rows keep KEEPOUT_CELL_GAP off the keep-out's west and east edges, since
# some kit cells draw Metal1 a few nm past their outline
gap = int(round(float(env["KEEPOUT_CELL_GAP"]) * dbu))
margin = (keepout[0] - gap, keepout[1], keepout[2] + gap, keepout[3])
near = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), margin)]
report("keepout gap", not near, f"{len(near)} rows within {um(gap):.2f} um of the keep-out's west or east edge {' '.join(near[:3])}")

# Utilization has one basis throughout: the area of the cells with a signal
# pin (fill and taps count as free) and of the SRAMs, over the core less the
# keep-out. At the floorplan the cells are those of the synthesized netlist
# with every flop as its scan twin, which only the floorplan's own report
# knows, so that figure is read from it.
def logic(inst):
    master = inst.getMaster()
    return not master.isBlock() and any(mterm.getSigType() == "SIGNAL" for mterm in master.getMTerms())


floorplan_report = env.get("FLOORPLAN_REPORT") or os.path.join(os.path.dirname(sys.argv[1]), "..", "2_floorplan", "floorplan.rpt")
at_floorplan = None
if os.path.exists(floorplan_report):
    for line in open(floorplan_report):
        if line.startswith("utilization_pct "):
            at_floorplan = float(line.split()[1])
placed_area = sum(inst.getMaster().getArea() for inst in insts if logic(inst))
macro_area = sum(inst.getMaster().getArea() for inst in macros)
free = core.area() - size * size
target = 100 * float(env["CORE_UTILIZATION"])
if at_floorplan is None:
    report("utilization", False, f"no utilization_pct in {floorplan_report}")
else:
    report("utilization", abs(at_floorplan - target) <= 2, f"{at_floorplan:.2f}% at the floorplan ({target:.0f} +- 2), "
           f"{100 * (placed_area + macro_area) / free:.2f}% placed, over the core less the keep-out")

# macros: legal, and oriented as planned
legal = []
for index, inst in enumerate(macros):
    box = inst.getBBox()
    x, y = inst.getLocation()
    if x % grid or y % grid:
        legal.append(f"{inst.getName()} off the manufacturing grid")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        legal.append(f"{inst.getName()} outside the core")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        legal.append(f"{inst.getName()} not fixed")
    for other in macros[index + 1:]:
        if overlaps(box, (other.getBBox().xMin(), other.getBBox().yMin(), other.getBBox().xMax(), other.getBBox().yMax())):
            legal.append(f"{inst.getName()} overlaps {other.getName()}")
report("macros legal", not legal, "; ".join(legal[:4]) or f"{len(macros)} macros on grid, inside the core, apart")

level0 = sorted((inst for inst in macros if inst.getName().startswith(env["L0_PREFIX"])), key=lambda i: natural_key(i.getName()))
level1 = sorted((inst for inst in macros if inst.getName().startswith(switched) and "256x48" in inst.getMaster().getName()),
                key=lambda i: natural_key(i.getName()))
level2 = sorted((inst for inst in macros if inst.getName().startswith(switched) and "256x32" in inst.getMaster().getName()),
                key=lambda i: natural_key(i.getName()))
wrong = []
for index, inst in enumerate(level0):
    wanted = "MX" if index % 2 == 0 else "R0"
    if inst.getOrient() != wanted or inst.getBBox().xMin() != core.xMin():
        wrong.append(f"{inst.getName()} {inst.getOrient()} at x {um(inst.getBBox().xMin()):.2f}")
for index, inst in enumerate(level1):
    if inst.getOrient() != ("MX" if index % 2 == 0 else "R0") or inst.getBBox().yMin() < core.yMax() - 2 * inst.getBBox().getDY() - 200 * dbu:
        wrong.append(f"{inst.getName()} {inst.getOrient()}")
for inst in level2:
    if inst.getOrient() != "MX":
        wrong.append(f"{inst.getName()} {inst.getOrient()}")
counts = (len(level0), len(level1), len(level2))
report("macro orientation", not wrong and counts == (8, 4, 2), f"L0/L1/L2 {counts} {'; '.join(wrong[:4])}")

# L0 channels
channel_min = float(env["CHANNEL_MIN"])
channels = []
for pair in range(len(level0) // 2):
    lower, upper = level0[2 * pair], level0[2 * pair + 1]
    channels.append(um(upper.getBBox().yMin() - lower.getBBox().yMax()))
report("L0 channels", len(channels) == 4 and min(channels) >= channel_min,
       f"{' '.join(f'{height:.2f}' for height in channels)} um (at least {channel_min:.2f})")

# L0 seams between pairs
seam_min = float(env["SRAM_SEAM_GAP"])
seams = []
for pair in range(len(level0) // 2 - 1):
    below, above = level0[2 * pair + 1], level0[2 * pair + 2]
    seams.append(um(above.getBBox().yMin() - below.getBBox().yMax()))
report("L0 seams", len(seams) == 3 and min(seams) >= seam_min - 1e-6,
       f"{' '.join(f'{gap:.3f}' for gap in seams)} um (at least {seam_min:.2f})")

# fence
group = block.findGroup(env["FENCE_NAME"])
region = group.getRegion() if group else None
boxes = list(region.getBoundaries()) if region else []
members = {inst.getName() for inst in group.getInsts()} if group else set()
missing = [inst.getName() for inst in insts if inst.getName().startswith(switched) and inst.getName() not in members]
outside = []
intruders = []
for inst in insts:
    box = inst.getBBox()
    within = any(box.xMin() >= area.xMin() and box.xMax() <= area.xMax() and box.yMin() >= area.yMin()
                 and box.yMax() <= area.yMax() for area in boxes)
    touches = any(overlaps(box, (area.xMin(), area.yMin(), area.xMax(), area.yMax())) for area in boxes)
    if inst.getName() in members and not within and inst.isPlaced():
        outside.append(inst.getName())
    # fill cells carry no signal and take the rail of the row they fill
    physical = not any(mterm.getSigType() == "SIGNAL" for mterm in inst.getMaster().getMTerms())
    if inst.getName() not in members and touches and inst.isPlaced() and not physical:
        intruders.append(inst.getName())
report("fence members", group is not None and not missing and not outside,
       f"{len(members)} in {env['FENCE_NAME']}, {len(missing)} u_pyramid cells not in it, {len(outside)} outside its box")
report("fence exclusive", region is not None and region.getRegionType() == "EXCLUSIVE" and not intruders,
       f"{len(intruders)} other cells in the fence {' '.join(intruders[:5])}")

# Rows of the two domains on one row line keep 2.40 um apart. Their NWells
# are different nets, which need 1.8 um of p-well between them (NW.b1), and
# the kit's cells draw NWell up to 0.30 um past their outline.
domain_gap = int(round((1.80 + 2 * 0.30) * dbu))
inside_rows = []
outside_rows = []
for row in block.getRows():
    box = row.getBBox()
    within = any(box.xMin() >= area.xMin() and box.xMax() <= area.xMax() and box.yMin() >= area.yMin()
                 and box.yMax() <= area.yMax() for area in boxes)
    (inside_rows if within else outside_rows).append(row)
close = []
for row in outside_rows:
    box = row.getBBox()
    for other in inside_rows:
        other_box = other.getBBox()
        if other_box.yMin() != box.yMin():
            continue
        distance = max(other_box.xMin() - box.xMax(), box.xMin() - other_box.xMax())
        if distance < domain_gap:
            close.append(f"{row.getName()} {um(distance):.2f} um from {other.getName()}")
report("domain row gap", boxes and inside_rows and not close,
       f"{len(inside_rows)} rows in the fence, {len(close)} other rows within {um(domain_gap):.2f} um of one "
       f"on the same line {'; '.join(close[:3])}")

# pins by interface
sides = {}
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.xMin() <= die.xMin():
                side = "west"
            elif box.xMax() >= die.xMax():
                side = "east"
            elif box.yMin() <= die.yMin():
                side = "south"
            elif box.yMax() >= die.yMax():
                side = "north"
            else:
                side = "inside"
            sides[bterm.getName()] = (side, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2,
                                      box.getTechLayer().getName())
rules = [
    (r"raw_.*", "west"),
    (r"rgb_.*", "east"),
    (r"ring_.*|pwr_.*", "south"),
    (r"pclk|rst_n", "south"),
    (r"scan_.*|test_mode", "north"),
]
misplaced = []
signal_ports = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
mouth = None
if len(level0) == 8:
    mouth = (level0[4].getBBox().yMax(), level0[5].getBBox().yMin())
column_east = level0[0].getBBox().xMax() if level0 else core.xMin()
fence_west = min(area.xMin() for area in boxes) if boxes else core.xMax()
for name in signal_ports:
    if name not in sides:
        misplaced.append(f"{name} unplaced")
        continue
    side, x, y, layer = sides[name]
    wanted = next((edge for pattern, edge in rules if re.fullmatch(pattern, name)), None)
    if side != wanted:
        misplaced.append(f"{name} {side}")
    elif name.startswith("raw_") and mouth and not mouth[0] <= y <= mouth[1]:
        misplaced.append(f"{name} off the third channel")
    elif name in ("pclk", "rst_n") and abs(x - die.dx() // 2) > die.dx() // 10:
        misplaced.append(f"{name} far from the middle")
    elif re.fullmatch(r"scan_.*|test_mode", name) and not column_east <= x <= fence_west:
        misplaced.append(f"{name} not above the always-on strip")
report("pin sides", not misplaced, "; ".join(misplaced[:6]) or f"{len(signal_ports)} ports on their interface sides")

# routing layers: signals on Metal1 to Metal5 only
order = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
top_signal = order.index("Metal5")
high = [name for name, (side, x, y, layer) in sides.items()
        if name in signal_ports and layer in order and order.index(layer) > top_signal]
low, top = env["ROUTING_LAYERS"].split("-")
setting = order.index(low) >= order.index("Metal1") and order.index(top) <= top_signal
for net in block.getNets():
    wire = net.getWire()
    if net.getSigType() in ("POWER", "GROUND") or wire is None:
        continue
    for layer, x, y in wire_points(wire):
        if layer in order and order.index(layer) > top_signal:
            high.append(net.getName())
            break
report("routing layers", setting and not high, f"signals on {env['ROUTING_LAYERS']}, {len(high)} pins or nets above Metal5")

# scan chains


def loads_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []


def reached(net):
    # loads of a net and of every buffer that repair put on it
    found = []
    nets = [net] if net else []
    visited = set()
    while nets:
        current = nets.pop()
        if current.getName() in visited:
            continue
        visited.add(current.getName())
        found.append(current)
        for iterm in loads_of(current):
            if re.match(r"sg13g2_buf_", iterm.getInst().getMaster().getName()):
                output = next(term for term in iterm.getInst().getITerms() if term.isOutputSignal())
                if output.getNet():
                    nets.append(output.getNet())
    return found


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if "lgcp" in master:
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"sg13g2_(buf|inv|dlygate)", master):
            net = next(term for term in inst.getITerms() if term.isInputSignal()).getNet()
        else:
            return None
    return None


scan_flops = {inst.getName(): inst for inst in insts if inst.getMaster().getName().startswith("sg13g2_sdf")}
plan = {chain: ("PYR", "pclk") for chain in range(5)}
plan.update({5: ("AON", "pclk"), 6: ("AON", "pclk"), 7: ("AON", "ring_clk")})
chains = {}
problems = []
seen = set()
for chain in range(int(env["SCAN_CHAINS"])):
    port = block.findBTerm(f"scan_in[{chain}]")
    net = port.getNet() if port else None
    walk = []
    while True:
        nexts = [iterm for branch in reached(net) for iterm in loads_of(branch) if iterm.getMTerm().getName() == "SCD"]
        if len(nexts) != 1:
            break
        flop = nexts[0].getInst()
        if flop.getName() in seen:
            problems.append(f"chain {chain} loops at {flop.getName()}")
            break
        seen.add(flop.getName())
        walk.append(flop)
        net = flop.findITerm("Q").getNet()
    ends = False
    out = block.findBTerm(f"scan_out[{chain}]")
    if net is not None and out is not None:
        targets = {branch.getName() for branch in reached(net)}
        out_nets = {out.getNet().getName()}
        # back from the port through the port buffer and any buffers that
        # repair put before it
        driver = next((term for term in out.getNet().getITerms() if term.isOutputSignal()), None)
        for _ in range(16):
            if driver is None or not re.match(r"sg13g2_buf_", driver.getInst().getMaster().getName()):
                break
            before = next(term for term in driver.getInst().getITerms() if term.isInputSignal()).getNet()
            out_nets.add(before.getName())
            driver = next((term for term in before.getITerms() if term.isOutputSignal()), None)
        driver = None
        if out_nets & targets:
            ends = True
        for branch in reached(net):
            for iterm in loads_of(branch):
                driven = next((term for term in iterm.getInst().getITerms() if term.isOutputSignal()), None)
                if driven is not None and driven.getNet() is not None and driven.getNet().getName() in out_nets | {
                        term.getNet().getName() for term in ([driver] if driver else []) if term.getNet()}:
                    ends = True
    if not walk or not ends:
        problems.append(f"chain {chain} broken after {len(walk)} flops")
    domains = {"PYR" if flop.getName() in members else "AON" for flop in walk}
    clocks = {clock_root(flop.findITerm("CLK")) for flop in walk}
    if walk and (domains, clocks) != ({plan[chain][0]}, {plan[chain][1]}):
        problems.append(f"chain {chain} mixes {sorted(domains)} {sorted(map(str, clocks))}")
    if walk:
        last = walk[-1]
        source = last.findITerm("D").getNet()
        drivers = [term for term in source.getITerms() if term.isOutputSignal()] if source else []
        if source is None or source.getBTerms() or any(term.getInst().getMaster().getName().startswith("sg13g2_tie") for term in drivers):
            problems.append(f"chain {chain} ends on a synchronizer's first stage {last.getName()}")
        elif drivers and drivers[0].getInst().getName() in scan_flops:
            if clock_root(drivers[0].getInst().findITerm("CLK")) != plan[chain][1]:
                problems.append(f"chain {chain} ends on a synchronizer's first stage {last.getName()}")
    chains[chain] = len(walk)
unchained = len(scan_flops) - len(seen)
balance = []
chain_log = env.get("CHAIN_LOG")
if chain_log:
    # An ECO adds its flops to one chain, so its chains must have the
    # lengths that its own chain log lists, in place of equal lengths.
    listed = {}
    for line in open(chain_log):
        match = re.match(r"scan: chain (\d+) \S+ \S+ (\d+) flops", line)
        if match:
            listed[int(match.group(1))] = int(match.group(2))
    if sorted(listed) != list(range(8)):
        balance.append(f"chain log {chain_log} lists chains {sorted(listed)}")
    for chain, length in sorted(listed.items()):
        if chains.get(chain, 0) != length:
            balance.append(f"chain {chain} has {chains.get(chain, 0)} flops, {length} in {chain_log}")
else:
    for chain_group in ([0, 1, 2, 3, 4], [5, 6]):
        lengths = [chains.get(chain, 0) for chain in chain_group]
        if max(lengths) - min(lengths) > 1:
            balance.append(f"chains {chain_group[0]}-{chain_group[-1]} lengths {lengths}")
report("scan chains", len(chains) == 8 and not problems and unchained == 0 and not balance,
       "; ".join(problems[:4] + balance) or f"lengths {' '.join(str(chains[c]) for c in sorted(chains))}, {unchained} flops on no chain")

print(f"floorplan check: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
sys.exit(1 if failures else 0)
