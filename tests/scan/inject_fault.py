import argparse
import re
import sys

import trace_chains
from netlist import Netlist, read_directions


def read_faults(path):
    faults = {}
    for line in open(path):
        line = line.split("#")[0].split()
        if line:
            faults[line[0]] = line[1:]
    return faults


def chain_flops(netlist, chain):
    result = trace_chains.trace(netlist, chain)
    if result is None:
        sys.exit(f"inject_fault: chain {chain} cannot be traced")
    return result[0]


def expression(netlist, instance, pin):
    connection = instance.pins[pin]
    return netlist.text[connection.start:connection.end]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("faults")
    parser.add_argument("name")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    args = parser.parse_args()

    faults = read_faults(args.faults)
    if args.name not in faults:
        sys.exit(f"inject_fault: no fault {args.name} in {args.faults}")
    kind, *values = faults[args.name]
    trace_chains.verbose = False
    netlist = Netlist(open(args.netlist).read(), read_directions(args.models), top="demosaic")
    edits = []

    if kind == "skip":
        # flop P leaves chain C and only recirculates its own Q
        chain, position = int(values[0]), int(values[1])
        flops = chain_flops(netlist, chain)
        skipped, after = flops[position - 1], flops[position]
        edits.append((after.pins["SCD"], expression(netlist, skipped, "SCD")))
        edits.append((skipped.pins["SCD"], expression(netlist, skipped, "Q")))
        print(f"{args.name}: chain {chain} skips {skipped.name}")

    elif kind == "cross":
        # chains A and B exchange their tails after flop P
        first, second, position = (int(value) for value in values)
        one = chain_flops(netlist, first)[position]
        other = chain_flops(netlist, second)[position]
        edits.append((one.pins["SCD"], expression(netlist, other, "SCD")))
        edits.append((other.pins["SCD"], expression(netlist, one, "SCD")))
        print(f"{args.name}: chains {first} and {second} cross at {one.name} and {other.name}")

    elif kind == "register":
        # the port's output buffer driven by the named register alone, without its test override
        port, pattern = values
        drivers = netlist.drivers.get(port, [])
        if len(drivers) != 1 or drivers[0][0] in ("port", "assign") or not trace_chains.BUFFER.match(drivers[0][0].cell):
            sys.exit(f"inject_fault: {port} is not driven by one buffer")
        buffer = drivers[0][0]
        registers = [instance for name, instance in netlist.instances.items() if re.match(pattern, name)]
        if len(registers) != 1:
            sys.exit(f"inject_fault: {len(registers)} registers match {pattern}")
        edits.append((buffer.pins["A"], expression(netlist, registers[0], "Q")))
        print(f"{args.name}: {port} driven by {registers[0].name} through {buffer.name}")

    else:
        sys.exit(f"inject_fault: unknown fault kind {kind}")

    # splice from the end so that earlier offsets stay valid
    text = netlist.text
    for connection, replacement in sorted(edits, key=lambda edit: edit[0].start, reverse=True):
        text = text[:connection.start] + replacement + text[connection.end:]
    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
