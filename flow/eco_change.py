import json
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
step = sys.argv[1]

tech = Tech()
design = Design(tech)
design.readDb(env["INPUT"])
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()
twins = dict(pair.split(":") for pair in env["SCAN_TWINS"].split())
max_fanout = int(env["ECO_MAX_FANOUT"])
report_lines = []


def note(line):
    print(f"eco {step}: {line}")
    report_lines.append(line)


def finish(changes):
    # the step's database, its report and the cells and nets it touched
    design.writeDb(env["OUTPUT"])
    stage_dir = env["STAGE_DIR"]
    with open(os.path.join(stage_dir, f"{step}.rpt"), "w") as handle:
        handle.write("\n".join(report_lines) + "\n")
    with open(os.path.join(stage_dir, f"{step}.json"), "w") as handle:
        json.dump(changes, handle, indent=1, sort_keys=True)


stage_folders = {"edit": "2_edit", "place": "3_place", "connect": "4_connect", "route": "5_route", "repair": "6_repair"}


def load_changes(name):
    with open(os.path.join(env["ECO_DIR"], stage_folders[name], f"{name}.json")) as handle:
        return json.load(handle)


def db_name(name):
    # an escaped Verilog name keeps its brackets escaped in the database
    if name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", name[1:])
    return name


def base_name(name):
    return name.split("$")[0]


def is_fill(master):
    return master.getName().startswith("sg13g2_fill") or master.getName().startswith("sg13g2_decap")


def is_register(master):
    return master.isSequential()


def location(inst):
    x, y = inst.getLocation()
    return x + inst.getMaster().getWidth() // 2, y + inst.getMaster().getHeight() // 2


def loads(net):
    # antenna diodes carry no timing arc and count for no fanout
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getInst().getMaster().getType() != "CORE_ANTENNACELL"] + \
        [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]


def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def tree_nets(net):
    # the net and every net below it through plain buffers
    nets = [net]
    index = 0
    while index < len(nets):
        for iterm in nets[index].getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and re.match(r"sg13g2_buf_\d+$", master):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        nets.append(output.getNet())
        index += 1
    return nets


def net_center(net):
    points = [location(iterm.getInst()) for iterm in net.getITerms()]
    if not points:
        return None
    return sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points)


def tree_root(net):
    # up through plain buffers to the net that the signal's source drives
    for _ in range(64):
        driver = driver_of(net)
        if not isinstance(driver, odb.dbITerm) or not re.match(r"sg13g2_buf_\d+$", driver.getInst().getMaster().getName()):
            return net
        inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
    return net


def distance_to(net, near):
    driver = driver_of(net)
    if isinstance(driver, odb.dbITerm):
        x, y = location(driver.getInst())
    elif driver is not None:
        box = driver.getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    else:
        return 0
    return abs(x - near[0]) + abs(y - near[1])


added_buffers = []


def attach(iterm, net, near):
    # A load joins the net of the signal's buffer tree with room under the
    # fanout limit that lies nearest to it. With no room anywhere, the
    # nearest net's nearest load moves behind a new buffer, which then takes
    # the new loads too.
    candidates = tree_nets(tree_root(net))
    roomy = [candidate for candidate in candidates if len(loads(candidate)) < max_fanout]
    if roomy:
        chosen = min(roomy, key=lambda candidate: distance_to(candidate, near))
        iterm.connect(chosen)
        return chosen
    full = min(candidates, key=lambda candidate: distance_to(candidate, near))
    moved = min((load for load in loads(full) if isinstance(load, odb.dbITerm)),
                key=lambda load: abs(location(load.getInst())[0] - near[0]) + abs(location(load.getInst())[1] - near[1]))
    name = f"eco_buffer_{len(added_buffers) + 1}"
    buffer = odb.dbInst.create(block, db.findMaster(env["ECO_TREE_BUFFER"]), name)
    added_buffers.append(name)
    output = odb.dbNet.create(block, name + "_out")
    for pin in buffer.getITerms():
        if pin.isOutputSignal():
            pin.connect(output)
        elif pin.isInputSignal():
            pin.connect(full)
    moved.disconnect()
    moved.connect(output)
    iterm.connect(output)
    note(f"{name} on {full.getName()} takes {moved.getInst().getName()}/{moved.getMTerm().getName()} and new loads")
    return output


# the changed RTL's netlist, as Yosys writes it
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        top = re.search(r"^module %s\(.*?^endmodule" % re.escape(env["DESIGN"]), text, re.S | re.M).group(0)
        identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
        self.cells = {}
        self.drivers = {}
        self.readers = {}
        self.inputs = set()
        for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s*)?(\S+)\s*;", top, re.M):
            self.inputs.update(self.expand(match.group(1), match.group(2)))
        for match in re.finditer(r"^\s*assign\s", top, re.M):
            sys.exit(f"eco {step}: the netlist holds an assign, which the edit does not read")
        cell_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+" + identifier + r"\s*\((.*?)\);", re.S | re.M)
        for match in cell_pattern.finditer(top):
            master, name, body = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\(\s*(" + r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?" + r")\s*\)", body):
                pins[pin.group(1)] = pin.group(2).strip()
            self.cells[name] = (master, pins)
        for name, (master, pins) in self.cells.items():
            master_object = db.findMaster(master)
            if master_object is None:
                sys.exit(f"eco {step}: cell {master} of {name} not in the libraries")
            for pin, net in pins.items():
                mterm = master_object.findMTerm(pin)
                if mterm.getIoType() == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.readers.setdefault(net, []).append((name, pin))

    @staticmethod
    def expand(width, name):
        if not width:
            return [name]
        high, low = [int(value) for value in width.strip()[1:-1].split(":")]
        return [f"{name}[{index}]" for index in range(low, high + 1)]

    def master(self, name):
        return db.findMaster(self.cells[name][0])


def edit():
    netlist = Netlist(env["ECO_NETLIST"])
    patterns = env["ECO_REGISTERS"].split()
    changed_scopes = sorted({pattern.split(".")[0] + "." for pattern in patterns})
    start_names = {inst.getName() for inst in block.getInsts()}

    # database registers by their RTL name
    database_registers = {}
    for inst in block.getInsts():
        if is_register(inst.getMaster()):
            database_registers[base_name(inst.getName())] = inst

    new_registers = {name for name, (master, pins) in netlist.cells.items()
                     if netlist.master(name).isSequential()}
    expressions = [re.escape(pattern).replace(r"\*", ".*") for pattern in patterns]
    targets = set()
    for name in new_registers:
        rtl_name = base_name(name.lstrip("\\"))
        if base_name(db_name(name)) not in database_registers or any(re.fullmatch(expression, rtl_name) for expression in expressions):
            targets.add(name)

    # A register whose name now stands for another function is a target, and
    # so is every register that reads it: one kept with the other polarity
    # (a reset value that changed), and the state bits of a state machine
    # that synthesis encoded afresh, since one-hot bits take new states.
    recoded = [re.escape(pattern).replace(r"\*", ".*") for pattern in env["ECO_RECODED"].split()]
    renamed = set()
    for name in targets:
        existing = database_registers.get(base_name(db_name(name)))
        if existing is not None and existing.getName().split("$")[1:] != db_name(name).split("$")[1:]:
            renamed.add(name)
        if any(re.fullmatch(expression, base_name(name.lstrip("\\"))) for expression in recoded):
            renamed.add(name)

    def cone(net, seen):
        # combinational cells behind a net, up to registers, ports, macros and ties
        cells = []
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in netlist.inputs or current not in netlist.drivers:
                continue
            cell, pin = netlist.drivers[current]
            master = netlist.master(cell)
            if master.isSequential() or master.isBlock():
                continue
            cells.append(cell)
            for other_pin, other_net in netlist.cells[cell][1].items():
                if master.findMTerm(other_pin).getIoType() != "OUTPUT":
                    stack.append(other_net)
        return cells

    def reads_renamed(name):
        master = netlist.master(name)
        seen = set()
        for pin, net in netlist.cells[name][1].items():
            if pin != "CLK" and master.findMTerm(pin).getIoType() != "OUTPUT":
                cone(net, seen)
        return any(netlist.drivers.get(net, (None,))[0] in renamed for net in seen)

    changed = True
    while changed:
        changed = False
        for name in sorted(new_registers - targets):
            if reads_renamed(name):
                if "D" not in netlist.cells[name][1]:
                    sys.exit(f"eco edit: {name} reads a renamed register and has no data input to take a new cone")
                targets.add(name)
                changed = True
    # macros and ports that read a renamed register would need their own cones
    for name, (master, pins) in netlist.cells.items():
        if netlist.master(name).isBlock() and reads_renamed(name):
            sys.exit(f"eco edit: macro {name} reads a renamed register")
    for name in sorted(targets):
        note(f"target register {name} ({'new' if base_name(db_name(name)) not in database_registers else 'kept'})")

    # the new cones, copied cell by cell
    copied_cells = {}
    copied_nets = {}
    added = []
    rewired = []
    old_drivers = []
    reused = set()

    def boundary_net(net):
        # a net that the edit does not copy: a register output, a port, a macro pin
        if net in netlist.inputs:
            bterm = block.findBTerm(net)
            if bterm is None or bterm.getNet() is None:
                sys.exit(f"eco edit: port {net} has no net in the database")
            # new loads go behind the port's own buffer, as every other load
            result = bterm.getNet()
            port_loads = loads(result)
            if len(port_loads) == 1 and isinstance(port_loads[0], odb.dbITerm) \
                    and re.match(r"sg13g2_buf_\d+$", port_loads[0].getInst().getMaster().getName()):
                result = [iterm for iterm in port_loads[0].getInst().getITerms() if iterm.isOutputSignal()][0].getNet()
            return result
        cell, pin = netlist.drivers[net]
        master = netlist.master(cell)
        if master.isSequential():
            register = netlist_register_instance(cell)
            iterm = register.findITerm(pin)
            if iterm.getNet() is None:
                made = odb.dbNet.create(block, "eco_" + register.getName().split("$")[0] + "_" + pin)
                iterm.connect(made)
            return iterm.getNet()
        inst = block.findInst(db_name(cell))
        if inst is None:
            sys.exit(f"eco edit: macro {cell} not in the database")
        return inst.findITerm(pin).getNet()

    register_instances = {}

    def netlist_register_instance(cell):
        if cell in register_instances:
            return register_instances[cell]
        key = base_name(db_name(cell))
        inst = database_registers.get(key)
        if inst is None:
            if cell not in targets:
                sys.exit(f"eco edit: register {cell} is neither in the database nor a target")
            master = netlist.master(cell)
            twin = db.findMaster(twins.get(master.getName(), master.getName()))
            inst = odb.dbInst.create(block, twin, db_name(cell))
            added.append(inst.getName())
            q_net = odb.dbNet.create(block, db_name(netlist.cells[cell][1]["Q"]))
            inst.findITerm("Q").connect(q_net)
        register_instances[cell] = inst
        return inst

    def copy_net(net):
        # the database net that carries a net of the new netlist
        if net in copied_nets:
            return copied_nets[net]
        if net in netlist.inputs or net not in netlist.drivers:
            copied_nets[net] = boundary_net(net)
            return copied_nets[net]
        # a named net of logic that the change leaves alone is taken as it is
        if net.startswith("\\") and not any(net[1:].startswith(prefix) for prefix in changed_scopes):
            kept = block.findNet(db_name(net))
            if kept is not None:
                copied_nets[net] = kept
                return kept
        cell, pin = netlist.drivers[net]
        master = netlist.master(cell)
        if master.isSequential() or master.isBlock():
            copied_nets[net] = boundary_net(net)
            return copied_nets[net]
        # buffers of the new netlist are wires here; the repair step buffers
        # by the routed loads
        if re.match(r"sg13g2_buf_\d+$", master.getName()):
            copied_nets[net] = copy_net(netlist.cells[cell][1]["A"])
            return copied_nets[net]

        # a database gate of the same kind on the same nets serves as it is
        inputs = {}
        for other_pin, other_net in netlist.cells[cell][1].items():
            if master.findMTerm(other_pin).getIoType() != "OUTPUT":
                inputs[other_pin] = copy_net(other_net)
        first = next(iter(inputs.values()), None)
        if first is not None:
            for candidate in first.getITerms():
                inst = candidate.getInst()
                if inst.getMaster().getName() != master.getName() or inst.getName() in added:
                    continue
                if all(inst.findITerm(pin).getNet() is not None and inst.findITerm(pin).getNet().getId() == value.getId()
                       for pin, value in inputs.items()):
                    output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0].getNet()
                    if output is not None:
                        reused.add(inst.getName())
                        copied_nets[net] = output
                        return output

        made = odb.dbNet.create(block, "eco_" + db_name(net).lstrip("_"))
        if made is None:
            sys.exit(f"eco edit: a net named like eco_{db_name(net)} exists")
        copied_nets[net] = made
        inst = odb.dbInst.create(block, master, "eco" + db_name(cell))
        added.append(inst.getName())
        copied_cells[cell] = inst
        for other_pin, other_net in netlist.cells[cell][1].items():
            iterm = inst.findITerm(other_pin)
            if master.findMTerm(other_pin).getIoType() == "OUTPUT":
                iterm.connect(made)
            else:
                iterm.connect(inputs[other_pin])
        return made

    # each target's data input takes its new cone
    for name in sorted(targets):
        inst = netlist_register_instance(name)
        pins = netlist.cells[name][1]
        for pin, net in pins.items():
            mterm = netlist.master(name).findMTerm(pin)
            if mterm.getIoType() == "OUTPUT" or pin in ("CLK", "RESET_B", "SET_B"):
                continue
            iterm = inst.findITerm(pin)
            old = iterm.getNet()
            new = copy_net(net)
            if old is not None and old.getId() == new.getId():
                continue
            if old is not None and isinstance(driver_of(old), odb.dbITerm):
                old_drivers.append(driver_of(old).getInst().getName())
            iterm.disconnect()
            iterm.connect(new)
            rewired.append(f"{inst.getName()}/{pin}: {old.getName() if old else '-'} -> {new.getName()}")

    # The reset, clock and scan enable of a new register follow those of a
    # kept register of its module that shares its reset in the new netlist.
    # They are connected once the register is placed.
    siblings = {}
    for name in sorted(targets):
        inst = netlist_register_instance(name)
        if inst.getName() not in added:
            continue
        pins = netlist.cells[name][1]
        reset_pin = "RESET_B" if "RESET_B" in pins else "SET_B"
        scope = name.lstrip("\\").rsplit(".", 1)[0] + "."
        candidates = []
        for other, other_pin in netlist.readers.get(pins.get(reset_pin), []):
            kept = database_registers.get(base_name(db_name(other)))
            if other_pin == reset_pin and kept is not None:
                candidates.append((not other.lstrip("\\").startswith(scope), kept.getName()))
        if not candidates:
            sys.exit(f"eco edit: no kept register shares the reset of {name}")
        siblings[inst.getName()] = min(candidates)[1]

    # gates left without loads go, with the diodes on their nets
    def is_diode(iterm):
        return isinstance(iterm, odb.dbITerm) and iterm.getInst().getMaster().getType() == "CORE_ANTENNACELL"

    removed = []
    worklist = [name for name in old_drivers]
    while worklist:
        inst = block.findInst(worklist.pop())
        if inst is None or inst.getName() in added:
            continue
        master = inst.getMaster()
        if master.isSequential() or master.isBlock() or is_fill(master) or master.getType() == "CORE_ANTENNACELL":
            continue
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if not outputs or any(iterm.getNet() is not None and [load for load in loads(iterm.getNet()) if not is_diode(load)]
                              for iterm in outputs):
            continue
        for iterm in outputs:
            if iterm.getNet() is not None:
                for load in list(iterm.getNet().getITerms()):
                    if is_diode(load):
                        removed.append(load.getInst().getName())
                        odb.dbInst.destroy(load.getInst())
        nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None and not iterm.getNet().isSpecial()]
        removed.append(inst.getName())
        odb.dbInst.destroy(inst)
        for net in nets:
            driver = driver_of(net)
            if isinstance(driver, odb.dbITerm):
                worklist.append(driver.getInst().getName())
            if not list(net.getITerms()) and not list(net.getBTerms()):
                odb.dbNet.destroy(net)

    # kept registers' old data nets that nobody drives or reads
    for net in list(block.getNets()):
        if not net.isSpecial() and not list(net.getITerms()) and not list(net.getBTerms()):
            odb.dbNet.destroy(net)

    added += added_buffers
    removed_start = sorted(name for name in removed if name in start_names)

    # the sign-off configuration lists each removed cell, so a difference
    # stops the ECO here rather than at the frozen check
    import tomllib
    with open(env["ECO_CONFIG"], "rb") as handle:
        listed = set(tomllib.load(handle).get("frozen", {}).get("except", []))
    if listed != set(removed_start):
        for name in sorted(set(removed_start) - listed):
            note(f"removed but not listed in {env['ECO_CONFIG']}: {name}")
        for name in sorted(listed - set(removed_start)):
            note(f"listed in {env['ECO_CONFIG']} but not removed: {name}")
        finish({"added": sorted(added), "removed": removed_start})
        sys.exit(f"eco edit: the removed cells differ from the frozen exceptions of {env['ECO_CONFIG']}")
    for name in sorted(added):
        note(f"added {name} {block.findInst(name).getMaster().getName()}")
    for name in removed_start:
        note(f"removed {name}")
    for line in rewired:
        note(f"rewired {line}")
    for name in sorted(reused):
        note(f"reused {name}")
    note(f"{len(added)} cells added, {len(removed_start)} removed, {len(reused)} kept gates reused, {len(rewired)} register inputs rewired")

    # fanout of every net that the edit touched
    over = []
    for net in block.getNets():
        if net.isSpecial():
            continue
        if len(loads(net)) > max_fanout and any(iterm.getInst().getName() in added for iterm in net.getITerms()):
            over.append(f"{net.getName()} {len(loads(net))}")
    for line in over:
        note(f"over the fanout limit: {line}")
    finish({"added": sorted(added), "removed": removed_start, "rewired": rewired, "siblings": siblings})


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def place_cells(new_names, targets=None):
    # Each new cell goes to the free sites nearest the cells that it
    # connects to. Free sites are those that hold only fill; the fill there
    # is removed and no other cell moves.
    fence_box = block.findGroup(env["FENCE_NAME"]).getRegion().getBoundaries()[0]
    fence = (fence_box.xMin(), fence_box.yMin(), fence_box.xMax(), fence_box.yMax())
    blocked = []
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        blocked.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    rows = {}
    for row in block.getRows():
        x, y = row.getOrigin()
        site = row.getSite()
        rows.setdefault(y, []).append((x, x + row.getSiteCount() * site.getWidth(), site.getWidth(), row.getOrient()))
    row_height = block.getRows()[0].getSite().getHeight()
    site_width_any = block.getRows()[0].getSite().getWidth()
    occupied = {y: [] for y in rows}
    fill = {y: [] for y in rows}
    for inst in block.getInsts():
        if inst.getName() in new_names or not inst.isPlaced():
            continue
        box = inst.getBBox()
        if inst.getMaster().isBlock():
            for row_y in rows:
                if box.yMin() - row_height < row_y < box.yMax():
                    occupied[row_y].append((box.xMin(), box.xMax(), inst))
        elif box.yMin() in rows:
            (fill if is_fill(inst.getMaster()) else occupied)[box.yMin()].append((box.xMin(), box.xMax(), inst))

    def neighbours(inst):
        # buffer trees count only for a cell that has no other neighbour
        for skip_trees in (True, False):
            points = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.isSpecial() or len(list(net.getITerms())) > 20 or (skip_trees and distribution(net)):
                    continue
                for other in net.getITerms():
                    cell = other.getInst()
                    if cell.getName() != inst.getName() and (cell.getName() not in new_names or cell.getName() in placed):
                        points.append(location(cell))
            if points:
                return points
        return []

    def spot(inst, target):
        width = inst.getMaster().getWidth()
        best = None
        for row_y in sorted(rows, key=lambda value: abs(value - target[1])):
            if best is not None and abs(row_y - target[1]) > best[0]:
                break
            for start, end, site_width, orient in rows[row_y]:
                taken = sorted(occupied[row_y], key=lambda entry: (entry[0], entry[1]))
                free_from = start
                gaps = []
                for left, right, _ in taken:
                    if left > free_from:
                        gaps.append((free_from, min(left, end)))
                    free_from = max(free_from, right)
                if free_from < end:
                    gaps.append((free_from, end))
                for left, right in gaps:
                    if right - left < width:
                        continue
                    x = min(max(target[0] - width // 2, left), right - width)
                    x = start + (x - start + site_width - 1) // site_width * site_width
                    if x + width > right:
                        x -= site_width
                    if x < left:
                        continue
                    box = (x, row_y, x + width, row_y + row_height)
                    if overlap(fence, box) or any(overlap(blockage, box) for blockage in blocked):
                        continue
                    cost = abs(x + width // 2 - target[0]) + abs(row_y - target[1])
                    if best is None or cost < best[0]:
                        best = (cost, x, row_y, orient)
        return best

    placed = set()
    removed_fill = []
    while len(placed) < len(new_names):
        # registers first, since they need the longest gaps, then the cell
        # with the most placed neighbours
        name = max(sorted(new_names - placed), key=lambda name: (block.findInst(name).getMaster().getWidth() > 10 * site_width_any and len(neighbours(block.findInst(name))) > 0, len(neighbours(block.findInst(name)))))
        inst = block.findInst(name)
        if targets and name in targets:
            target = targets[name]
        else:
            points = neighbours(inst)
            if not points:
                sys.exit(f"eco place: {name} connects to no placed cell")
            target = (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))
        best = spot(inst, target)
        if best is None:
            sys.exit(f"eco place: no free sites for {name}")
        cost, x, row_y, orient = best
        width = inst.getMaster().getWidth()
        for left, right, cell in list(fill[row_y]):
            if left < x + width and right > x:
                removed_fill.append(cell.getName())
                fill[row_y].remove((left, right, cell))
                odb.dbInst.destroy(cell)
        inst.setOrient(orient)
        inst.setLocation(x, row_y)
        inst.setPlacementStatus("PLACED")
        occupied[row_y].append((x, x + width, inst))
        placed.add(name)
        note(f"{name} at ({x / dbu:.2f}, {row_y / dbu:.2f}), {cost / dbu:.1f} um from its target")
    note(f"{len(placed)} cells placed, {len(removed_fill)} fill cells removed")
    return removed_fill


def distribution(net):
    # a net of a buffer tree, which a new load joins where it lies
    driver = driver_of(net)
    if isinstance(driver, odb.dbITerm) and re.match(r"sg13g2_buf_\d+$", driver.getInst().getMaster().getName()):
        return True
    return any(isinstance(load, odb.dbITerm) and re.match(r"sg13g2_buf_\d+$", load.getInst().getMaster().getName())
               for load in loads(net))


def place():
    changes = load_changes("edit")
    removed_fill = place_cells(set(changes["added"]))

    # inputs of new cells on a buffer tree move to its nearest net with room
    moved = 0
    for name in changes["added"]:
        inst = block.findInst(name)
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isInputSignal() or net is None or net.isSpecial() or iterm.getMTerm().getName() in ("CLK", "RESET_B", "SET_B", "SCE", "SCD"):
                continue
            if not distribution(net):
                continue
            iterm.disconnect()
            chosen = attach(iterm, net, location(inst))
            if chosen.getId() != net.getId():
                moved += 1
                note(f"{name}/{iterm.getMTerm().getName()} from {net.getName()} to {chosen.getName()}")
    note(f"{moved} inputs moved to nearer nets of their buffer trees")
    tcl("source flow/common.tcl")
    tcl("connect_supplies")
    finish({"added": changes["added"], "removed_fill": sorted(removed_fill)})


def leaf_nets(net):
    # clock nets of the tree that drive only registers
    leaves = []
    for candidate in tree_nets(tree_root(net)):
        sinks = [iterm for iterm in candidate.getITerms() if iterm.isInputSignal()]
        if sinks and all(iterm.getInst().getMaster().isSequential() and iterm.getMTerm().getName() == "CLK" for iterm in sinks):
            leaves.append(candidate)
    return leaves


def chain_of(flop):
    # the scan input port that the chain through this flop starts from
    for _ in range(100000):
        net = flop.findITerm("SCD").getNet()
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT" and bterm.getName().startswith("scan_in["):
                return int(bterm.getName()[len("scan_in["):-1])
        driver = driver_of(net)
        # through buffers and hold delay cells
        while isinstance(driver, odb.dbITerm) and not driver.getInst().getMaster().isSequential() \
                and len([iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()]) == 1:
            net = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()][0].getNet()
            driver = driver_of(net)
        if isinstance(driver, odb.dbBTerm) and driver.getName().startswith("scan_in["):
            return int(driver.getName()[len("scan_in["):-1])
        if not isinstance(driver, odb.dbITerm) or not driver.getInst().getMaster().isSequential():
            sys.exit(f"eco connect: the chain through {flop.getName()} passes {net.getName()}, which no flip-flop drives")
        flop = driver.getInst()
    sys.exit("eco connect: a chain does not end")


def connect():
    changes = load_changes("place")
    siblings = load_changes("edit")["siblings"]
    new_registers = sorted(siblings)

    # reset and scan enable on their trees, clock on a leaf with room
    for name in new_registers:
        inst = block.findInst(name)
        sibling = block.findInst(siblings[name])
        here = location(inst)
        for pin in ("RESET_B", "SET_B", "SCE"):
            if inst.findITerm(pin) is not None and sibling.findITerm(pin) is not None:
                net = attach(inst.findITerm(pin), sibling.findITerm(pin).getNet(), here)
                note(f"{name}/{pin} on {net.getName()}")
        leaves = [leaf for leaf in leaf_nets(sibling.findITerm("CLK").getNet()) if len(loads(leaf)) < max_fanout]
        if not leaves:
            sys.exit(f"eco connect: no clock leaf of {sibling.getName()}'s tree has room")
        leaf = min(leaves, key=lambda candidate: distance_to(candidate, here))
        inst.findITerm("CLK").connect(leaf)
        note(f"{name}/CLK on {leaf.getName()}, {distance_to(leaf, here) / dbu:.1f} um from its driver")

    # New registers join the chain right after the sibling of the first one,
    # nearest first, so that the chain stays in its domain and clock.
    first = block.findInst(siblings[new_registers[0]])
    chain = chain_of(first)
    first_q = first.findITerm("Q").getNet()
    successors = [iterm for net in tree_nets(first_q) for iterm in net.getITerms() if iterm.getMTerm().getName() == "SCD"]
    if len(successors) != 1:
        sys.exit(f"eco connect: {first.getName()} feeds {len(successors)} scan inputs")
    successor = successors[0]
    walk = []
    here = location(first)
    left = list(new_registers)
    while left:
        name = min(left, key=lambda name: abs(location(block.findInst(name))[0] - here[0]) + abs(location(block.findInst(name))[1] - here[1]))
        left.remove(name)
        walk.append(name)
        here = location(block.findInst(name))
    previous = first_q
    for name in walk:
        inst = block.findInst(name)
        inst.findITerm("SCD").connect(previous)
        previous = inst.findITerm("Q").getNet()
    successor.disconnect()
    successor.connect(previous)
    note(f"chain {chain}: {len(walk)} flip-flops after {first.getName()}, before {successor.getInst().getName()}")

    # the chain log with the new length
    lines = []
    for line in open(env["CHAINS_LOG"]):
        match = re.match(r"(scan: chain (\d+) \S+ \S+ )(\d+)( flops.*)", line)
        if match and int(match.group(2)) == chain:
            line = f"{match.group(1)}{int(match.group(3)) + len(walk)}{match.group(4)}\n"
        lines.append(line)
    with open(os.path.join(env["STAGE_DIR"], "chains.log"), "w") as handle:
        handle.writelines(lines)
    finish({"added": changes["added"], "chain": chain, "order": walk})


def signatures(of_block):
    result = {}
    for net in of_block.getNets():
        if net.isSpecial():
            continue
        pins = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
        pins += sorted(bterm.getName() for bterm in net.getBTerms())
        result[net.getName()] = pins
    return result


def tcl(command):
    # a flow command in this session; an error stops the step
    design.evalTclString("set ::eco_status [catch {" + command + "} ::eco_result]")
    if design.evalTclString("set ::eco_status") not in ("0", "2"):
        sys.exit(f"eco {step}: {command.split()[0]} failed: {design.evalTclString('set ::eco_result')}")
    return design.evalTclString("set ::eco_result")


def route_changed(before, before_places):
    # Only the nets whose pins differ from the given state, and those of the
    # cells placed or moved since, lose their wires. A whole global route
    # gives their guides, and the detailed router routes them among the kept
    # wires.
    after = signatures(block)
    changed = {name for name, pins in after.items() if before.get(name) != pins}
    for inst in block.getInsts():
        if before_places.get(inst.getName()) != (inst.getLocation(), inst.getMaster().getName()):
            for iterm in inst.getITerms():
                if iterm.getNet() is not None and not iterm.getNet().isSpecial():
                    changed.add(iterm.getNet().getName())
    destroyed = 0
    for name in sorted(changed):
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire.destroy(wire)
            destroyed += 1
    note(f"{len(changed)} nets to route, {destroyed} of them lost their wires")

    stage_dir = env["STAGE_DIR"]
    tcl(f"global_route -congestion_report_file {stage_dir}/congestion.rpt -allow_congestion")
    overflow = int(tcl(f"overflow_markers {stage_dir}/congestion.rpt"))
    note(f"global route: {overflow} overflow markers")
    if overflow > 0:
        sys.exit(f"eco {step}: {overflow} global route overflow markers")
    tcl(f"detailed_route -output_drc {stage_dir}/route_drc.rpt -droute_end_iter {env['DROUTE_END_ITER']} -verbose 1")
    markers = int(tcl(f"overflow_markers {stage_dir}/route_drc.rpt"))
    note(f"detailed route: {markers} violations")
    if markers > 0:
        sys.exit(f"eco {step}: {markers} router violations")
    return sorted(changed)


def places(of_block):
    return {inst.getName(): (inst.getLocation(), inst.getMaster().getName()) for inst in of_block.getInsts()}


def route():
    start = odb.dbDatabase.create()
    odb.read_db(start, env["START"])
    start_block = start.getChip().getBlock()
    tcl("source flow/common.tcl")
    tcl("set_routing_layers -signal $::env(ROUTING_LAYERS)")
    tcl("routing_adjustments")
    routed = route_changed(signatures(start_block), places(start_block))
    finish({"added": load_changes("connect")["added"], "routed": routed})


def load_timing(spef):
    stage_dir = env["STAGE_DIR"]
    tcl("source flow/common.tcl")
    tcl("source flow/antenna.tcl")
    tcl("define_corners slow fast")
    tcl("set ::rc_corners 1")
    for corner, libraries in (("slow", env["LIB_SLOW"] + " " + env["MACRO_LIBS_SLOW"]), ("fast", env["LIB_FAST"] + " " + env["MACRO_LIBS_FAST"])):
        for library in libraries.split():
            tcl(f"read_liberty -corner {corner} {library}")
    tcl("set ::clock_tree_built 1")
    tcl("read_constraints")
    tcl("set_routing")
    tcl("routing_adjustments")
    tcl("set_dont_use $::env(DONT_USE_CELLS)")
    for corner, factor in (("slow", env["RC_SLOW_FACTOR"]), ("fast", env["RC_FAST_FACTOR"])):
        tcl(f"scaled_spef {spef} {stage_dir}/routed_{corner}.spef {factor}")
        tcl(f"read_spef -corner {corner} {stage_dir}/routed_{corner}.spef")


def figures():
    result = {}
    for mode in ("func", "pyroff", "shift"):
        tcl(f"source_constraints {mode}")
        result[f"{mode}_setup"] = float(tcl("sta::worst_slack -max"))
        result[f"{mode}_hold"] = float(tcl("sta::worst_slack -min"))
        tcl("unset_case_analysis [get_ports {rst_n ring_rst_n pwr_good}]")
    tcl("read_constraints")
    result["slew"] = int(tcl("sta::max_slew_violation_count"))
    result["capacitance"] = int(tcl("sta::max_capacitance_violation_count"))
    # OpenSTA's own count of fanout misses crashes in this session
    result["fanout"] = sum(1 for net in block.getNets() if not net.isSpecial() and len(loads(net)) > max_fanout)
    return result


def extract(database, spef):
    # in a session of its own, as the repair stage does
    import subprocess
    stage_dir = env["STAGE_DIR"]
    run_env = dict(env, INPUT=database, STAGE_DIR=stage_dir)
    with open(os.path.join(stage_dir, "extract.log"), "w") as log:
        subprocess.run(env["OPENROAD_COMMAND"].split() + ["-exit", "-no_init", "flow/eco_extract.tcl"], env=run_env, stdout=log, stderr=log, check=True)
    os.replace(os.path.join(stage_dir, "input.spef"), spef)


diode_targets = {}


def union_area(boxes):
    # area of overlapping rectangles, on the grid of their own edges
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def cell_pin_ratios():
    # The kit's deck counts a cell input's own Metal1 shape with the routed
    # metal, while OpenROAD's check starts at the first via. A scan input at
    # 199.75 in OpenROAD read 202.2 in the deck, whose difference was exactly
    # the pin's Metal1 over its gate area, so that ratio is added here.
    ratios = {}
    macro = pin = layer = None
    shapes, gate = [], 0.0
    for line in open(env["CELL_LEF"]):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN" and macro:
            pin, layer, shapes, gate = words[1], None, [], 0.0
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
            if gate > 0 and shapes:
                ratios[(macro, pin)] = union_area(shapes) / gate
            pin = None
        elif pin and words[0] == "ANTENNAGATEAREA":
            value = float(words[1])
            gate = value if gate == 0 else min(gate, value)
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT" and layer == "Metal1":
            shapes.append(tuple(float(word) for word in words[1:5]))
    if not ratios:
        sys.exit(f"eco {step}: no input gate area in {env['CELL_LEF']}")
    return ratios


def cell_pins_over(report, ratios):
    # standard cell inputs whose cumulative ratio with their own Metal1 reaches
    # the required ratio
    found = []
    net = pin = master = None
    cumulative = None
    pattern_pin = re.compile(r"^\s+Pin:\s+(\S+)\s+\((\S+)\)")
    for line in open(report):
        if line.startswith("Net: "):
            net, pin = line.split()[1], None
        elif "Pin:" in line:
            match = pattern_pin.match(line)
            if not match:
                sys.exit(f"eco {step}: unread antenna report line: {line.strip()}")
            pin, master = match.group(1), match.group(2)
            cumulative = None
        elif "Cumulative area ratio:" in line:
            cumulative = float(line.split(":")[1])
        elif "Required ratio:" in line and "(Cumulative area)" in line and pin and cumulative is not None:
            required = float(line.split(":")[1].split()[0])
            extra = ratios.get((master, pin.rsplit("/", 1)[1]))
            if required > 0 and extra is not None and cumulative + extra >= required and (net, pin) not in found:
                found.append((net, pin))
    return found


def antenna_diodes(added):
    # a diode at each pin that the routes put over the antenna ratio (an SRAM
    # input with its internal ratio, a cell input with its own Metal1)
    stage_dir = env["STAGE_DIR"]
    report = os.path.join(stage_dir, "antenna_all.rpt")
    listing = os.path.join(stage_dir, "antenna_pins.txt")
    tcl(f"check_antennas -verbose -report_file {report}")
    tcl(f"set handle [open {listing} w]; foreach entry [antenna_pins {report}] {{ puts $handle [join $entry] }}; close $handle")
    pairs = [tuple(line.split()) for line in open(listing) if line.strip()]
    for entry in cell_pins_over(report, cell_pin_ratios()):
        if entry not in pairs:
            note(f"cell input {entry[1]} over the ratio with its own Metal1")
            pairs.append(entry)
    diode_master = db.findMaster(env["ANTENNA_CELL"])
    diodes = []
    for net_name, pin_name in pairs:
        net = block.findNet(net_name)
        if net is None:
            sys.exit(f"eco {step}: net {net_name} of the antenna report not found")
        name = f"eco_antenna_{len(added) + len(diodes) + 1}"
        diode = odb.dbInst.create(block, diode_master, name)
        for iterm in diode.getITerms():
            if iterm.getMTerm().getSigType() == "SIGNAL":
                iterm.connect(net)
        diodes.append(name)
        owner_name, pin = pin_name.rsplit("/", 1)
        owner = block.findInst(owner_name)
        if owner is None:
            sys.exit(f"eco {step}: pin {pin_name} of the antenna report not found")
        box = owner.findITerm(pin).getBBox()
        diode_targets[name] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        note(f"diode {name} for {pin_name} on {net_name}")
    return diodes


def repair():
    # The repair stage's fixes on the routed ECO: fanout, slew, capacitance,
    # setup and hold, and antennas. The start database's cells and the nets
    # that the ECO did not route are held, so that only new buffers and
    # diodes are placed, each in free sites, and only their nets are routed.
    stage_dir = env["STAGE_DIR"]
    spef = os.path.join(stage_dir, "routed.spef")
    extract(env["INPUT"], spef)
    load_timing(spef)
    before = figures()
    note("before: " + ", ".join(f"{key} {value}" for key, value in before.items()))

    start = odb.dbDatabase.create()
    odb.read_db(start, env["START"])
    start_names = set(places(start.getChip().getBlock()))
    routed_before = set(load_changes("route")["routed"])
    added = list(load_changes("route")["added"])
    margin = float(env["ECO_HOLD_MARGIN"])
    violated = before["func_setup"] < 0 or min(before["func_hold"], before["pyroff_hold"], before["shift_hold"]) < margin \
        or before["slew"] or before["capacitance"] or before["fanout"]
    previous = signatures(block)
    previous_places = places(block)
    new_cells = []
    resized = []
    if violated:
        held = []
        for inst in block.getInsts():
            if inst.getName() in start_names:
                inst.setDoNotTouch(True)
                held.append(inst)
        nets_held = []
        for net in block.getNets():
            if not net.isSpecial() and net.getName() not in routed_before:
                net.setDoNotTouch(True)
                nets_held.append(net)
        names_before = {inst.getName() for inst in block.getInsts()}
        tcl("set_dont_use $::env(ECO_WEAK_BUFFERS)")
        tcl(f"repair_design -slew_margin {env['ECO_SLEW_MARGIN']} -cap_margin {env['ECO_CAP_MARGIN']}")
        tcl(f"repair_timing -setup -setup_margin {env['ECO_SETUP_MARGIN']}")
        tcl("unset_dont_use $::env(ECO_WEAK_BUFFERS)")
        tcl(f"repair_timing -hold -hold_margin {env['ECO_HOLD_MARGIN']}")
        tcl("source_constraints shift")
        tcl(f"repair_timing -hold -hold_margin {env['ECO_HOLD_MARGIN']}")
        tcl("unset_case_analysis [get_ports {rst_n ring_rst_n pwr_good}]")
        tcl("read_constraints")
        for inst in held:
            inst.setDoNotTouch(False)
        for net in nets_held:
            net.setDoNotTouch(False)
        new_cells = sorted({inst.getName() for inst in block.getInsts()} - names_before)
        for name in new_cells:
            note(f"repair added {name} {block.findInst(name).getMaster().getName()}")
        changed_start = [name for name, place in places(block).items()
                         if name in start_names and previous_places.get(name) != place]
        if changed_start or len(start_names - set(places(block))) != len(start_names - set(previous_places)):
            sys.exit(f"eco repair: the repair changed or removed start cells: {' '.join(changed_start[:10])}")
        resized = [inst.getName() for inst in block.getInsts() if inst.getName() in previous_places and inst.getName() not in start_names
                   and previous_places[inst.getName()][1] != inst.getMaster().getName()]
        for name in resized:
            note(f"repair resized {name} to {block.findInst(name).getMaster().getName()}")

    # the repair's cells and the diodes for the routes as they stand are
    # placed and routed together, then each pass checks the new routes
    diodes = antenna_diodes(added + new_cells)
    for attempt in range(int(env["ECO_ANTENNA_PASSES"]) + 1):
        moved = set(new_cells) | set(resized) | set(diodes)
        if not moved:
            break
        if attempt == int(env["ECO_ANTENNA_PASSES"]):
            sys.exit(f"eco repair: pins over the antenna ratio after {attempt} passes")
        place_cells(moved, diode_targets)
        tcl("connect_supplies")
        added += new_cells + diodes
        route_changed(previous, previous_places)
        previous = signatures(block)
        previous_places = places(block)
        new_cells, resized = [], []
        diodes = antenna_diodes(added)
        note(f"antenna pass {attempt + 1}: {len(diodes)} pins over the ratio")

    tcl("filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)")
    tcl("connect_supplies")
    design.writeDb(env["OUTPUT"])
    after_spef = os.path.join(stage_dir, "repaired.spef")
    extract(env["OUTPUT"], after_spef)
    for corner, factor in (("slow", env["RC_SLOW_FACTOR"]), ("fast", env["RC_FAST_FACTOR"])):
        tcl(f"scaled_spef {after_spef} {stage_dir}/repaired_{corner}.spef {factor}")
        tcl(f"read_spef -corner {corner} {stage_dir}/repaired_{corner}.spef")
    after = figures()
    note("after: " + ", ".join(f"{key} {value}" for key, value in after.items()))
    finish({"added": added, "before": before, "after": after})


if step == "edit":
    edit()
elif step == "place":
    place()
elif step == "connect":
    connect()
elif step == "route":
    route()
elif step == "repair":
    repair()
else:
    sys.exit(f"eco: unknown step {step}")
