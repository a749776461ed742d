"""Names the nets whose extracted resistor network leaves a pin unconnected.

Usage: python3 flow/spef_opens.py FILE.spef

Each net of the SPEF with two pins or more is taken as a graph of its *RES
entries; a net whose pins fall into more than one group is printed, one name
a line, with the SPEF's escapes kept. Sign-off's parasitics check fails such
a net as partly extracted: in record run V13 the route stage gave the tie
net of one spare cluster a Metal2 jog that the extraction did not join to
the rest of the net.
"""
import sys


def read(path):
    names = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                    continue
                if fields:
                    section = None
            if line.startswith("*D_NET"):
                net = line.split()[1]
                pins, resistors, section = [], [], None
                continue
            if net is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                yield names.get(net, net), pins, resistors
                net = None
            else:
                fields = line.split()
                if section == "conn" and fields and fields[0] in ("*I", "*P"):
                    pins.append(fields[1])
                elif section == "res" and len(fields) >= 3:
                    resistors.append((fields[1], fields[2]))


def groups(pins, resistors):
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for one, other in resistors:
        parent[find(one)] = find(other)
    return len({find(pin) for pin in pins})


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: spef_opens.py FILE.spef")
    nets = 0
    for name, pins, resistors in read(sys.argv[1]):
        nets += 1
        if len(pins) > 1 and groups(pins, resistors) > 1:
            print(name)
    if nets == 0:
        sys.exit(f"spef_opens: no net read from {sys.argv[1]}")


main()
