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
twins = dict(pair.split(":") for pair in env["SCAN_TWINS"].split())
scan_masters = set(twins.values())
fence = block.findGroup(env["FENCE_NAME"])


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan: port {name} not found")
    return bterm.getNet()


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def swap():
    scan_enable = port_net("scan_en")
    count = 0
    for inst in list(block.getInsts()):
        master = inst.getMaster()
        if master.getName() not in twins:
            continue
        name = inst.getName()
        twin = odb.dbInst.create(block, db.findMaster(twins[master.getName()]), name + "__scan")
        twin.setOrient(inst.getOrient())
        twin.setLocation(*inst.getLocation())
        twin.setPlacementStatus(inst.getPlacementStatus())
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None:
                twin.findITerm(iterm.getMTerm().getName()).connect(net)
        twin.findITerm("SCE").connect(scan_enable)
        group = inst.getGroup()
        odb.dbInst.destroy(inst)
        twin.rename(name)
        if group is not None:
            group.addInst(twin)
        count += 1

    gates = [inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_slgcp_1"]
    gate_enables = {}
    for gate in gates:
        net = gate.findITerm("SCE").getNet()
        gate_enables[net.getName() if net else "none"] = gate_enables.get(net.getName() if net else "none", 0) + 1
    print(f"scan: {count} flops swapped for their scan twins")
    for net, number in sorted(gate_enables.items()):
        print(f"scan: {number} clock gates with SCE on {net}")
    design.writeDb(env["OUTPUT"])


def clock_root(iterm):
    # walk back through buffers, inverters and clock gates to a port
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = None
        for candidate in net.getITerms():
            if candidate.isOutputSignal():
                driver = candidate
                break
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"sg13g2_(buf|inv|dlygate)", master):
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            net = inputs[0].getNet()
        else:
            return None
    return None


def driver_of(net):
    if net is None:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def first_stage(flop, clocks):
    # a flop whose D comes from a port, a tie or a flop on another clock
    driver = driver_of(flop.findITerm("D").getNet())
    if driver is None or isinstance(driver, odb.dbBTerm):
        return True
    source = driver.getInst()
    if source.getMaster().getName().startswith("sg13g2_tie"):
        return True
    if source.getName() in clocks and clocks[source.getName()] != clocks[flop.getName()]:
        return True
    return False


def snake(flops, band, downward):
    flops = sorted(flops, key=lambda inst: (inst.getLocation()[1] // band, inst.getLocation()[0]))
    walk = []
    for row in sorted({inst.getLocation()[1] // band for inst in flops}, reverse=downward):
        members = [inst for inst in flops if inst.getLocation()[1] // band == row]
        walk += members if row % 2 == 0 else members[::-1]
    return walk


def order(flops, chains):
    # vertical strips of equal count, each walked up and down in bands
    flops = sorted(flops, key=lambda inst: inst.getLocation()[0])
    bounds = [len(flops) * index // chains for index in range(chains + 1)]
    strips = [flops[bounds[index]:bounds[index + 1]] for index in range(chains)]
    band = 40 * block.getDbUnitsPerMicron()
    ordered = []
    for strip in strips:
        # The spare flip-flops lead each chain, walked down from the scan
        # input on the north edge. Mixed in among the others, each took two
        # hold buffers, since the spares' clock branch is not that of the
        # registers around them (79 hold buffers at the tree stage became 242).
        spares = [inst for inst in strip if re.match(r"^(.*/)?spare_", inst.getName())]
        others = [inst for inst in strip if not re.match(r"^(.*/)?spare_", inst.getName())]
        ordered.append(snake(spares, band, True) + snake(others, band, False))
    return ordered


def stitch():
    fenced = {inst.getName() for inst in fence.getInsts()}
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in scan_masters]
    clocks = {inst.getName(): clock_root(inst.findITerm("CLK")) for inst in flops}
    groups = {
        ("PYR", "pclk"): list(range(0, 5)),
        ("AON", "pclk"): [5, 6],
        ("AON", "ring_clk"): [7],
    }
    members = {key: [] for key in groups}
    for inst in flops:
        key = ("PYR" if inst.getName() in fenced else "AON", clocks[inst.getName()])
        if key not in members:
            sys.exit(f"scan: {inst.getName()} is in {key[0]} on clock {key[1]}, which no chain serves")
        members[key].append(inst)

    scan_enable = port_net("scan_en")
    tie_nets = set()
    for key, chain_ids in groups.items():
        for chain, walk in zip(chain_ids, order(members[key], len(chain_ids))):
            if not walk:
                sys.exit(f"scan: chain {chain} has no flops")

            # the chain ends on no synchronizer's first stage
            for index in range(len(walk) - 1, -1, -1):
                if not first_stage(walk[index], clocks):
                    walk.append(walk.pop(index))
                    break

            previous = port_net(f"scan_in[{chain}]")
            for flop in walk:
                flop.findITerm("SCD").connect(previous)
                flop.findITerm("SCE").connect(scan_enable)
                previous = flop.findITerm("Q").getNet()
                if previous is None:
                    previous = odb.dbNet.create(block, flop.getName() + "_scan_q")
                    flop.findITerm("Q").connect(previous)

            out_net = port_net(f"scan_out[{chain}]")
            driver = driver_of(out_net)
            if key[0] == "PYR":
                # the pyramid's scan output enters its clamp in place of the tie
                clamp = driver.getInst()
                pyramid_side = None
                for iterm in clamp.getITerms():
                    source = driver_of(iterm.getNet()) if iterm.isInputSignal() else None
                    if isinstance(source, odb.dbITerm) and source.getInst().getName() in fenced:
                        if source.getInst().getMaster().getName().startswith("sg13g2_tie"):
                            pyramid_side = iterm
                if pyramid_side is None:
                    sys.exit(f"scan: no tied pyramid input on the clamp of scan_out[{chain}]")
                tie_nets.add(pyramid_side.getNet())
                pyramid_side.disconnect()
                pyramid_side.connect(previous)
            else:
                if not isinstance(driver, odb.dbITerm) or not driver.getInst().getMaster().getName().startswith("sg13g2_tie"):
                    sys.exit(f"scan: scan_out[{chain}] is not tied in the netlist")
                tie_nets.add(out_net)
                block.findBTerm(f"scan_out[{chain}]").connect(previous)
                # the tie may keep other loads, and a net named like the port
                # would be written as the port in the netlist
                out_net.rename(f"scan_tie_{chain}")
            print(f"scan: chain {chain} {key[0]} {key[1]} {len(walk)} flops, ends on {walk[-1].getName()}")

    # ties left without loads go
    for net in tie_nets:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if loads or net.getBTerms():
            continue
        for iterm in list(net.getITerms()):
            odb.dbInst.destroy(iterm.getInst())
        odb.dbNet.destroy(net)
    design.writeDb(env["OUTPUT"])


if step == "swap":
    swap()
elif step == "stitch":
    stitch()
else:
    sys.exit(f"scan: unknown step {step}")
