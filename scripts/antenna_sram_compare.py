"""OpenROAD's antenna ratios of the SRAM inputs against the kit deck's.

usage: antenna_sram_compare.py [--fault] OPENROAD_REPORT MACROS LYRDB LEF...

Each deck gate inside an SRAM at or above the deck's lowered limit is
matched to the SRAM input of the same instance whose wires above Metal2 give
the same ratios. Its deck ratio must equal OpenROAD's cumulative ratio plus
the pin's internal ratio (the LEF's ANTENNAMAXAREACAR and the pin shape over
the gate area), which the flow adds at its antenna checks. --fault leaves the
internal ratio out, which must fail.
"""
import collections
import re
import sys
import xml.etree.ElementTree as ET

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
DECK = dict(zip(LAYERS, ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]))
UPPER = ["Metal3", "Metal4", "Metal5", "TopMetal1"]
TOLERANCE = 0.05


def fail(message):
    print(f"ANTENNA COMPARE FAIL: {message}")
    sys.exit(1)


def internal_ratios(lefs):
    ratios = {}
    for lef in lefs:
        macro = pin = None
        car = shape = gate = 0.0
        for line in open(lef):
            if match := re.match(r"MACRO (\S+)", line):
                macro = match.group(1)
            elif match := re.match(r"\s+PIN (\S+)", line):
                pin, car, shape, gate = match.group(1), 0.0, 0.0, 0.0
            elif pin and (match := re.match(r"\s+END (\S+)", line)) and match.group(1) == pin:
                if car > 0 and gate > 0:
                    ratios[(macro, pin)] = car + shape / gate
                pin = None
            elif not pin:
                continue
            elif match := re.match(r"\s+ANTENNAMAXAREACAR ([0-9.]+)", line):
                car = max(car, float(match.group(1)))
            elif match := re.match(r"\s+ANTENNAGATEAREA ([0-9.]+)", line):
                value = float(match.group(1))
                gate = value if gate == 0 else min(gate, value)
            elif match := re.match(r"\s+RECT ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)", line):
                x0, y0, x1, y1 = map(float, match.groups())
                shape += abs((x1 - x0) * (y1 - y0))
    if not ratios:
        fail("no ANTENNAMAXAREACAR in the LEFs")
    return ratios


def openroad_pins(report, masters):
    pins = {}
    entry = layer = kind = value = None
    net = None
    for line in open(report):
        if line.startswith("Net: "):
            net = line.split()[1]
            entry = None
        elif match := re.match(r"\s+Pin:\s+(\S+)\s+\((\S+)\)", line):
            name, master = match.groups()
            entry = None
            if master in masters:
                entry = pins[name] = {"master": master, "net": net, "partial": {}, "cumulative": {}, "required": {}}
        elif entry is None:
            continue
        elif match := re.match(r"\s+Layer: (\S+)", line):
            layer = match.group(1)
        elif match := re.match(r"\s+(Partial|Cumulative) area ratio:\s+([0-9.]+)", line):
            kind, value = match.group(1), float(match.group(2))
        elif match := re.match(r"\s+Required ratio:\s+([0-9.]+) \((Gate area|Cumulative area)\)", line):
            if layer not in LAYERS:
                continue
            if kind == "Partial" and match.group(2) == "Gate area":
                entry["partial"][layer] = value
            elif kind == "Cumulative" and match.group(2) == "Cumulative area":
                entry["cumulative"][layer] = value
                entry["required"][layer] = float(match.group(1))
    return pins


def deck_gates(lyrdb, macros):
    try:
        root = ET.parse(lyrdb).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"{lyrdb} unreadable: {error}")
    gates = {}
    for item in root.iter("item"):
        values = [value.text or "" for value in item.iter("value")]
        if not values:
            continue
        x, y = map(float, re.findall(r"-?[0-9.]+", values[0])[:2])
        home = next((macro for macro in macros if macro[2] <= x <= macro[4] and macro[3] <= y <= macro[5]), None)
        if home is None:
            continue
        properties = gates.setdefault(values[0], (home, {}))[1]
        for value in values[1:]:
            if match := re.match(r"\[#(\w+)\] float: (\S+)", value):
                properties[match.group(1)] = float(match.group(2))
    return gates


def main():
    arguments = sys.argv[1:]
    fault = arguments[:1] == ["--fault"]
    if fault:
        arguments = arguments[1:]
    if len(arguments) < 4:
        fail(__doc__.splitlines()[2])
    report, macro_file, lyrdb, *lefs = arguments
    ratios = internal_ratios(lefs)
    macros = []
    for line in open(macro_file):
        name, master, *box = line.split()
        macros.append((name.strip("{}").replace("\\", ""), master, *map(float, box)))
    if not macros:
        fail(f"no SRAMs in {macro_file}")
    pins = openroad_pins(report, {macro[1] for macro in macros})
    if not pins:
        fail(f"no SRAM input in {report}")
    gates = deck_gates(lyrdb, macros)

    # gates that only the memory's own wiring reaches repeat in every copy
    copies = collections.defaultdict(set)
    for home, properties in gates.values():
        copies[tuple(sorted((key, round(value, 3)) for key, value in properties.items()))].add(home[0])
    by_instance = collections.defaultdict(list)
    for name in pins:
        by_instance[name.rsplit("/", 1)[0].replace("\\", "")].append(name)

    rows = []
    unmatched = internal_only = shared = 0
    unmatched_highest = 0.0
    for home, properties in gates.values():
        key = tuple(sorted((name, round(value, 3)) for name, value in properties.items()))
        upper = sum(properties.get(DECK[layer] + "_ratio", 0.0) for layer in UPPER)
        if len(copies[key]) > 1 or upper < 1.0:
            internal_only += 1
            continue
        candidates = []
        for name in by_instance[home[0]]:
            entry = pins[name]
            layers = [layer for layer in UPPER if entry["required"].get(layer) == 200.0]
            weight = sum(entry["partial"].get(layer, 0.0) for layer in layers)
            if weight < 1.0:
                continue
            score = sum(abs(properties.get(DECK[layer] + "_ratio", 0.0) - entry["partial"].get(layer, 0.0)) for layer in layers) / weight
            if score <= 0.01:
                candidates.append((score, name))
        if not candidates:
            unmatched += 1
            unmatched_highest = max([unmatched_highest] + [value for name, value in properties.items() if name.startswith("sum_")])
            continue
        # inputs on one net (a tie's loads) share their wires, so the gate
        # goes to the input of that net whose internal ratio fits it best
        best_score = min(candidates)[0]
        options = []
        for score, name in candidates:
            entry = pins[name]
            guarded = [layer for layer in LAYERS if entry["required"].get(layer) == 200.0]
            if score > best_score + 0.001 or not guarded:
                continue
            layer = guarded[-1]
            deck = sum(properties.get(DECK[other] + "_ratio", 0.0) for other in LAYERS[:LAYERS.index(layer) + 1])
            internal = 0.0 if fault else ratios.get((entry["master"], name.rsplit("/", 1)[1]), 0.0)
            options.append((deck - entry["cumulative"][layer] - internal, deck, entry["cumulative"][layer], internal, name, layer))
        if not options:
            unmatched += 1
            continue
        shared += len(options) > 1
        rows.append(min(options, key=lambda option: abs(option[0])))

    print(f"SRAM inputs in the OpenROAD report: {len(pins)}")
    print(f"deck gates inside SRAMs: {len(gates)}; reached only by the memory's wiring: {internal_only}; "
          f"matched to an input: {len(rows)} ({shared} on nets with several inputs); not matched: {unmatched}")
    if unmatched:
        print(f"highest deck ratio of a gate not matched: {unmatched_highest:.2f}")
    if not rows:
        fail("no deck gate matched to an SRAM input")
    groups = collections.defaultdict(list)
    for row in rows:
        groups[re.sub(r"\[\d+\]", "", row[4].rsplit("/", 1)[1])].append(row)
    print("pin group     gates  deck - (OpenROAD + internal)   internal ratio   highest deck ratio")
    for group, members in sorted(groups.items()):
        print(f"{group:12s} {len(members):6d}  {min(r[0] for r in members):+8.2f} to {max(r[0] for r in members):+6.2f}"
              f"        {min(r[3] for r in members):6.2f} to {max(r[3] for r in members):6.2f}   {max(r[1] for r in members):8.2f}")
    print("highest deck ratios:")
    for row in sorted(rows, key=lambda r: -r[1])[:5]:
        print(f"  {row[1]:7.2f} = OpenROAD {row[2]:7.2f} + internal {row[3]:6.2f} {row[0]:+.2f}  {row[4]} at {row[5]}")
    worst = max(rows, key=lambda r: abs(r[0]))
    if abs(worst[0]) > TOLERANCE:
        fail(f"{worst[4]}: deck {worst[1]:.2f}, OpenROAD {worst[2]:.2f} + internal {worst[3]:.2f} (off by {worst[0]:+.2f})")
    print("ANTENNA COMPARE PASS")


main()
