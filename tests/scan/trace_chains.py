import argparse
import re
import sys
from collections import Counter

from netlist import Netlist, display, read_directions

GROUPS = {chain: ("PYR", "pclk") for chain in range(5)}
GROUPS.update({5: ("AON", "pclk"), 6: ("AON", "pclk"), 7: ("AON", "ring_clk")})
CLOCKS = ["pclk", "ring_clk"]
SCAN_FLOP = re.compile(r"sg13g2_sdf")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
CLAMP = re.compile(r"u_iso_clamp\.clamp_scan\[\d+\]")

errors = []
verbose = True


def error(message):
    errors.append(message)
    if verbose:
        print(f"TRACE ERROR: {message}")


def domain(name):
    return "PYR" if name.startswith("u_pyramid/") else "AON"


def single_driver(netlist, bit):
    drivers = netlist.drivers.get(bit, [])
    if len(drivers) != 1:
        names = ", ".join(describe(driver) for driver in drivers) or "none"
        error(f"net {display(bit)} has {len(drivers)} drivers ({names})")
        return None
    return drivers[0]


def describe(endpoint):
    owner, pin = endpoint
    if owner == "port":
        return f"port {pin}"
    if owner == "assign":
        return f"assign from {display(pin)}"
    return f"{owner.name} ({owner.cell}) {pin}"


def source(netlist, bit, through, limit=256):
    # walk back to a port through the cells in through(), counting inversions
    inversions = 0
    for _ in range(limit):
        driver = single_driver(netlist, bit)
        if driver is None:
            return None, inversions
        owner, pin = driver
        if owner == "port":
            return pin, inversions
        if owner == "assign":
            bit = pin
            continue
        step = through(owner)
        if step is None:
            return f"{owner.name} ({owner.cell})", inversions
        bit, inverted = step
        inversions += inverted
    return None, inversions


def data_path(instance):
    if BUFFER.match(instance.cell):
        return instance.pins["A"].bits[0], 0
    if INVERTER.match(instance.cell):
        return instance.pins["A"].bits[0], 1
    return None


def clock_path(instance):
    if CLOCK_GATE.match(instance.cell):
        return instance.pins["CLK"].bits[0], 0
    return data_path(instance)


def forward(netlist, bit):
    # scan inputs and scan_out ports reached from one net through buffers, inverters and clamps
    reached = []
    pending = [(bit, 0, ())]
    seen = set()
    while pending:
        bit, inversions, path = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        single_driver(netlist, bit)
        for owner, pin in netlist.loads.get(bit, []):
            if owner == "port":
                if bit.startswith("scan_out["):
                    reached.append(("out", bit, inversions, path))
                continue
            if owner == "assign":
                pending.append((pin, inversions, path))
                continue
            if SCAN_FLOP.match(owner.cell) and pin == "SCD":
                reached.append(("flop", owner, inversions, path))
                continue
            step = data_path(owner)
            if CLAMP.match(owner.name):
                step = (None, 0)
            if step is not None:
                output = "X" if "X" in owner.pins else "Y"
                pending.append((owner.pins[output].bits[0], inversions + step[1], path + (owner,)))
    return reached


def read_log(path):
    chains = {}
    pattern = re.compile(r"^scan: chain (\d+) (\w+) (\w+) (\d+) flops, ends on (.+)$")
    for line in open(path):
        line = line.strip()
        if not line.startswith("scan: chain"):
            continue
        match = pattern.match(line)
        if match is None:
            error(f"{path}: cannot read '{line}'")
            continue
        chain, group, clock, length, last = match.groups()
        if int(chain) in chains:
            error(f"{path} lists chain {chain} twice")
        chains[int(chain)] = (group, clock, int(length), last.replace("\\", ""))
    return chains


def trace(netlist, chain):
    group, clock = GROUPS[chain]
    flops = []
    path_cells = []
    clocks = Counter()
    bit = f"scan_in[{chain}]"
    inversions = 0
    visited = set()
    while True:
        reached = forward(netlist, bit)
        flops_reached = [item for item in reached if item[0] == "flop"]
        outputs = [item for item in reached if item[0] == "out"]
        if len(flops_reached) + len(outputs) != 1:
            names = ", ".join(item[1].name if item[0] == "flop" else display(item[1]) for item in reached) or "nothing"
            error(f"chain {chain}: {display(bit)} reaches {names}, one scan input or scan_out[{chain}] expected")
            return None
        kind, target, parity, cells = reached[0]
        inversions += parity
        path_cells += cells
        if kind == "out":
            if target != f"scan_out[{chain}]":
                error(f"chain {chain} ends on {display(target)}")
            break
        if target.name in visited:
            error(f"chain {chain} loops at {target.name}")
            return None
        visited.add(target.name)
        flops.append(target)
        bit = netlist.net(target, "Q")
        if bit is None:
            error(f"chain {chain}: {target.name} has no Q net")
            return None

    # group and clock of every cell
    for flop in flops:
        if domain(flop.name) != group:
            error(f"chain {chain} ({group}) holds {flop.name} of {domain(flop.name)}")
        root, inverted = source(netlist, netlist.net(flop, "CLK"), clock_path)
        if inverted % 2:
            error(f"chain {chain}: {flop.name} is clocked on the falling edge of {root}")
        clocks[root] += 1
        enable, inverted = source(netlist, netlist.net(flop, "SCE"), data_path)
        if enable != "scan_en" or inverted % 2:
            error(f"chain {chain}: SCE of {flop.name} comes from {enable}, not scan_en")
    for cell in path_cells:
        if group == "AON" and domain(cell.name) == "PYR":
            error(f"chain {chain} (AON) passes {cell.name} of PYR")
    if set(clocks) != {clock}:
        error(f"chain {chain}: clocks {dict(clocks)}, {clock} expected")
    clamps = [cell.name for cell in path_cells if CLAMP.match(cell.name)]
    wanted = [f"u_iso_clamp.clamp_scan[{chain}].u_cell"] if group == "PYR" else []
    if clamps != wanted:
        error(f"chain {chain}: clamps {clamps or 'none'} on the path, {wanted or 'none'} expected")
    return flops, path_cells, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    netlist = Netlist(open(args.netlist).read(), read_directions(args.models), top="demosaic")
    if netlist.unknown_cells:
        error(f"cells without a model: {' '.join(sorted(netlist.unknown_cells))}")
    expected = read_log(args.log)
    if sorted(expected) != sorted(GROUPS):
        error(f"{args.log} lists chains {sorted(expected)}, 0 to 7 expected")

    all_flops = {name for name, instance in netlist.instances.items() if SCAN_FLOP.match(instance.cell)}
    chained = set()
    plusargs = []
    for chain in sorted(GROUPS):
        group, clock = GROUPS[chain]
        result = trace(netlist, chain)
        if result is None:
            print(f"chain {chain}  {group}  {clock:8}  broken")
            continue
        flops, cells, inversions = result
        names = {flop.name for flop in flops}
        if names & chained:
            error(f"chain {chain} shares {len(names & chained)} flops with a lower chain, first {sorted(names & chained)[0]}")
        chained.update(names)
        length = len(flops)
        if chain in expected:
            log_group, log_clock, log_length, log_last = expected[chain]
            if (log_group, log_clock, log_length) != (group, clock, length):
                error(f"chain {chain}: traced {group} {clock} {length} flops, flow placed {log_group} {log_clock} {log_length}")
            if flops and flops[-1].name != log_last:
                error(f"chain {chain} ends on {flops[-1].name}, flow ended it on {log_last}")
        print(f"chain {chain}  {group}  {clock:8}  {length:4} flops  {len(cells):3} path cells  "
              f"{'inverted' if inversions % 2 else 'direct'}  last {flops[-1].name if flops else 'none'}")
        # the shift runs at the flow's length, so that it checks the log apart from the trace
        shift_length = expected[chain][2] if chain in expected else length
        plusargs += [f"+length{chain}={shift_length}", f"+clock{chain}={CLOCKS.index(clock)}",
                     f"+invert{chain}={inversions % 2}"]

    # every scan flop on exactly one chain
    for group in ("PYR", "AON"):
        members = {name for name in all_flops if domain(name) == group}
        missing = sorted(members - chained)
        if missing:
            error(f"{len(missing)} {group} scan flops on no chain, first {missing[0]}")
        print(f"{group}: {len(members)} scan flops, {len(members & chained)} on chains")

    with open(args.plusargs, "w") as out:
        out.write("\n".join(plusargs) + "\n")
    print("TRACE PASS" if not errors else f"TRACE FAIL ({len(errors)} errors)")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
