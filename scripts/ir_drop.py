#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib

RAILS = ("VDD", "VDD_PYR", "VSS")

NET_LINE = re.compile(r"^\((\S+)((?: \((?:T0|T1|TZ|TX|TB|TC|IG) \d+\))+)\)$")
STATE = re.compile(r"\((\w+) (\d+)\)")


def fail(message):
    print(f"IR FAIL: {message}")
    return 1


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def taps(args):
    config = tomllib.load(args.config)
    sources = config.get("power", {}).get("sources", {})
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            return fail(f"no [power] sources for {rail} in {args.config.name}")
        for layer, x, y in points:
            if layer != "TopMetal1":
                return fail(f"{rail} source on {layer}, expected TopMetal1")
            print(f"{rail} {x} {y}")
    return 0


def workload(args):
    config = tomllib.load(args.config)
    run = config.get("power", {}).get("workload")
    design = json.load(args.design)
    if not run:
        return fail(f"no [power] workload in {args.config.name}")
    if run not in [entry.lstrip("+") for entry in design["bench"]["plusargs"]]:
        return fail(f"workload '{run}' is not a bench run of {args.design.name}")
    print(f"+{run} +period_ns={design['clocks'][0]['period_ns']}")
    return 0


# the bench's defines of the design description, as Verilator options
def defines(args):
    design = json.load(args.design)
    for name, value in (design["bench"].get("defines") or {}).items():
        print(f"+define+{name}={value}")
    return 0


# Pin table of the leaf cells right below the scope: instance, pin, time high
# and toggle count, from Verilator's SAIF. Any line of another form stops it.
def pins(args):
    scope = args.scope.split("/")
    path = []
    in_net = False
    duration = None
    rows = 0
    with open(args.saif) as saif, open(args.out, "w") as out:
        for number, line in enumerate(saif, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("(DURATION "):
                duration = int(text[len("(DURATION "):-1])
                out.write(f"duration_ps {duration}\n")
                continue
            if text.startswith("(TIMESCALE "):
                if text != "(TIMESCALE 1ps)":
                    return fail(f"{args.saif}:{number}: timescale {text}, expected 1ps")
                continue
            if text.startswith(("(SAIFILE", "(SAIFVERSION ", "(DIRECTION ", "(PROGRAM_NAME ", "(DIVIDER ")):
                continue
            if text.startswith("(INSTANCE "):
                path.append(unescape(text[len("(INSTANCE "):]))
                continue
            if text == "(NET":
                in_net = True
                continue
            if text == ")":
                if in_net:
                    in_net = False
                elif path:
                    path.pop()
                continue
            match = NET_LINE.match(text) if in_net else None
            if not match:
                return fail(f"{args.saif}:{number}: unparsed line: {text[:80]}")
            if len(path) == len(scope) + 1 and path[:-1] == scope:
                states = dict(STATE.findall(match.group(2)))
                out.write(f"{path[-1]}\t{unescape(match.group(1))}\t{states['T1']}\t{states['TC']}\n")
                rows += 1
    if duration is None:
        return fail(f"{args.saif} has no DURATION")
    if rows == 0:
        return fail(f"{args.saif} has no cell below {args.scope}")
    print(f"pin table: {rows} rows over {duration / 1e6:.3f} us: {args.out}")
    return 0


# The session prints a marker line before each analysis and PSM's report
# follows it. Each pair gives one row of the table.
def report(args):
    limits = tomllib.load(args.limits)
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if limit is None:
        return fail(f"no ir_drop_pct in {args.limits.name}")
    log = args.log.read()
    marker = re.compile(r"^ir: rail (\S+) scale ([0-9.]+) power_mw ([0-9.eE+-]+) annotated_pct ([0-9.]+)$", re.M)
    fields = {
        "net": re.compile(r"^Net\s*:\s*(\S+)$", re.M),
        "supply": re.compile(r"^Supply voltage\s*:\s*([0-9.eE+-]+) V$", re.M),
        "drop": re.compile(r"^Worstcase IR drop\s*:\s*([0-9.eE+-]+) V$", re.M),
        "percent": re.compile(r"^Percentage drop\s*:\s*([0-9.eE+-]+) %$", re.M),
        "power": re.compile(r"^Total power\s*:\s*([0-9.eE+-]+) W$", re.M),
    }
    found = list(marker.finditer(log))
    if not found:
        return fail(f"no analysis in {args.log.name}")
    rows = []
    for index, mark in enumerate(found):
        end = found[index + 1].start() if index + 1 < len(found) else len(log)
        section = log[mark.end():end]
        values = {}
        for name, pattern in fields.items():
            hit = pattern.search(section)
            if not hit:
                return fail(f"no '{name}' in the report of {mark.group(1)} at {mark.group(2)} times the workload")
            values[name] = hit.group(1)
        rail, scale = mark.group(1), float(mark.group(2))
        if values["net"] != rail:
            return fail(f"report of {values['net']} where {rail} was analysed")
        rows.append((rail, scale, float(mark.group(3)), float(values["power"]) * 1e3, float(values["drop"]) * 1e3,
                     float(values["percent"]), float(mark.group(4))))
    expected = {(rail, scale) for rail in RAILS for scale in (1.0, args.scale)}
    missing = expected - {(row[0], row[1]) for row in rows}
    if missing:
        return fail("no analysis of " + ", ".join(f"{rail} at {scale}" for rail, scale in sorted(missing)))

    # PSM's own total of the scaled pass counts only the added power
    workload = {row[0]: row for row in rows if row[1] == 1.0}
    status = 0
    lines = [f"{'rail':8} {'power':>8} {'design mW':>10} {'rail mW':>8} {'drop mV':>8} {'drop %':>7} {'limit %':>8}  verdict"]
    for rail, scale, design_mw, rail_mw, drop_mv, percent, annotated in rows:
        base = workload[rail]
        if scale != 1.0:
            rail_mw = base[3] * scale
            if abs(drop_mv / base[4] / scale - 1.0) > 0.01:
                return fail(f"the drop on {rail} at {scale} times the power is {drop_mv / base[4]:.3f} times the workload's")
        bound = limit * scale
        verdict = "met" if percent <= bound else "MISSED"
        status |= percent > bound
        lines.append(f"{rail:8} {scale:7.2f}x {design_mw:10.2f} {rail_mw:8.2f} {drop_mv:8.2f} {percent:7.2f} {bound:8.2f}  {verdict}")
    lines.append(f"activity: {rows[0][6]:.1f}% of the signal pins annotated from the workload")
    text = "\n".join(lines) + "\n"
    args.out.write(text)
    print(text, end="")
    print("IR FAIL: a limit is missed" if status else "IR PASS")
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("taps")
    command.add_argument("config", type=argparse.FileType("rb"))
    command.set_defaults(run=taps)
    command = commands.add_parser("workload")
    command.add_argument("config", type=argparse.FileType("rb"))
    command.add_argument("design", type=argparse.FileType("r"))
    command.set_defaults(run=workload)
    command = commands.add_parser("defines")
    command.add_argument("design", type=argparse.FileType("r"))
    command.set_defaults(run=defines)
    command = commands.add_parser("pins")
    command.add_argument("saif")
    command.add_argument("scope")
    command.add_argument("out")
    command.set_defaults(run=pins)
    command = commands.add_parser("report")
    command.add_argument("log", type=argparse.FileType("r"))
    command.add_argument("limits", type=argparse.FileType("rb"))
    command.add_argument("scale", type=float)
    command.add_argument("out", type=argparse.FileType("w"))
    command.set_defaults(run=report)
    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
