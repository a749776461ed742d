#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

DOMAIN_PREFIX = "u_pyramid/"
DOMAIN_INSTANCE = "u_pyramid"
CLAMP_PREFIX = "u_iso_clamp."
CLAMP_VALUE = {"and": 0, "or": 1}
TOP = "demosaic"

# sequencer registers that the settle check watches, by bench name
SEQUENCER_PROBES = {"sequencer_clock_on": "clock_on", "sequencer_domain_up": "domain_up"}

# Icarus evaluates a zero-delay netlist in delta steps, so a flop behind a
# longer clock path can sample the new Q of a flop on a shorter one. A small
# clock-to-Q delay puts every Q change after all clock edges of its time step.
CLOCK_TO_Q_NS = 0.1

MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
OUTPUT = re.compile(r"^\s*output\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+);", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
FLOP_OUTPUT = re.compile(r"^(\s*)(buf|not)\s*\((Q|Q_N|int_fwire_IQN)\s*,\s*(int_fwire_IQN?)\s*\)\s*;", re.M)
ADDRESS_WIDTH = re.compile(r"\.P_ADDR_WIDTH\((\d+)\)")

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_models(paths):
    cells = {}
    for path in paths:
        for name, _, body in MODULE.findall(path.read_text()):
            outputs = []
            for high, low, names in OUTPUT.findall(body):
                width = int(high) - int(low) + 1 if high else 1
                outputs.extend((pin.strip(), width) for pin in names.split(",") if pin.strip())
            address = ADDRESS_WIDTH.search(body)
            cells[name] = {
                "outputs": outputs,
                "state": "reg notifier" in body and re.search(r"\bihp_(dff|latch)", body) is not None,
                "words": 1 << int(address.group(1)) if address and "SRAM_1P_behavioral" in body else 0,
            }
    return cells


def delayed_models(args):
    text = args.cells.read_text()
    changed = 0
    if not MODULE.search(text):
        print(f"gate_setup: no module in {args.cells}")
        return 1

    def delay_outputs(match):
        nonlocal changed
        body = match.group(0)
        if not re.search(r"\bihp_dff", body):
            return body
        body, count = FLOP_OUTPUT.subn(rf"\1\2 #({CLOCK_TO_Q_NS}) (\3, \4);", body)
        changed += count
        return body

    text = MODULE.sub(delay_outputs, text)
    if changed == 0:
        print(f"gate_setup: no flip-flop output found in {args.cells}")
        return 1
    args.out.write_text(text)
    print(f"cell models with a {CLOCK_TO_Q_NS} ns clock-to-Q delay on {changed} flip-flop outputs: {args.out}")
    return 0


def path_of(path):
    names = [name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} " for name in path]
    return "dut." + ".".join(names)


def leaf_cells(netlist):
    # a synthesized netlist keeps u_pyramid as a module of its own, a placed one is flat
    modules = {name: body for name, _, body in MODULE.findall(netlist)}
    if TOP not in modules:
        return None

    def walk(module, path):
        for cell, name, body in INSTANCE.findall(modules[module]):
            if cell in KEYWORDS:
                continue
            name = name[1:] if name.startswith("\\") else name
            if cell in modules:
                yield from walk(cell, path + [name])
            else:
                yield cell, path + [name], body

    return list(walk(TOP, []))


def in_domain(path):
    return path[0] == DOMAIN_INSTANCE or path[0].startswith(DOMAIN_PREFIX)


def domain_include(args):
    cells = read_models(args.models)
    leaves = leaf_cells(args.netlist.read_text())
    if leaves is None:
        print(f"gate_setup: no module {TOP} in {args.netlist}")
        return 1
    domain = []
    clamps = []
    registers = {probe: [] for probe in SEQUENCER_PROBES}
    unknown = set()
    for cell, path, body in leaves:
        name = ".".join(path)
        if cell not in cells:
            unknown.add(cell)
            continue
        if in_domain(path):
            domain.append((cell, path, set(PIN.findall(body))))
        elif len(path) == 1 and name.startswith(CLAMP_PREFIX):
            kind = re.match(r"sg13g2_(and|or)\d", cell)
            if not kind:
                print(f"gate_setup: clamp {name} is a {cell}, neither AND nor OR")
                return 1
            clamps.append((cell, path, CLAMP_VALUE[kind.group(1)]))
        for probe, register in SEQUENCER_PROBES.items():
            if re.match(rf"u_power_sequencer\.{register}(\$|_reg\b|$)", name) and cells[cell]["state"]:
                registers[probe].append((cell, path))
    if unknown:
        print(f"gate_setup: no model for {', '.join(sorted(unknown))}")
        return 1
    if not domain or not clamps:
        print(f"gate_setup: {len(domain)} cells under {DOMAIN_PREFIX} and {len(clamps)} clamps in {args.netlist}")
        return 1
    probes = []
    for probe, found in registers.items():
        if len(found) != 1 or ("Q", 1) not in cells[found[0][0]]["outputs"]:
            names = ", ".join(".".join(path) for _, path in found) or "none"
            print(f"gate_setup: register u_power_sequencer.{SEQUENCER_PROBES[probe]} with a Q output not found once "
                  f"in {args.netlist} ({names})")
            return 1
        probes.append(f"wire {probe} = {path_of(found[0][1])}.Q;")

    forces = []
    releases = []
    readbacks = []
    scrambles = []
    pins = 0
    state = 0
    memories = 0
    for cell, path, connected in domain:
        target = path_of(path)
        for pin, width in cells[cell]["outputs"]:
            if pin not in connected:
                continue
            forces.append(f"    force {target}.{pin} = {width}'bx;")
            releases.append(f"    release {target}.{pin};")
            readbacks.append(f"    if ((^{target}.{pin}) !== 1'bx)")
            readbacks.append("      kept++;")
            pins += 1
        if cells[cell]["state"]:
            scrambles.append(f"    {target}.notifier = {target}.notifier !== 1'b1;")
            state += 1
        if cells[cell]["words"]:
            memory = f"{target}.i_SRAM_1P_behavioral_bm_bist"
            scrambles.append(f"    for (int i = 0; i < {cells[cell]['words']}; i++)")
            scrambles.append(f"      {memory}.memory[i] = 'x;")
            scrambles.append(f"    {memory}.dr_r = 'x;")
            memories += 1

    checks = []
    for cell, path, value in clamps:
        name = ".".join(path)
        checks.append(f"    if ({path_of(path)}.X !== 1'b{value})")
        checks.append(f"      fail($sformatf(\"clamp {name} is %b while VDD_PYR is off\", {path_of(path)}.X),")
        checks.append(f"           \"clamp {name} not at its clamp value\");")

    lines = [f"// written by tests/fourstate/gate_setup.py from {args.netlist.name}", ""]
    lines.append(f"localparam int DOMAIN_CELLS = {len(domain)};")
    lines.append(f"localparam int DOMAIN_PINS = {pins};")
    lines.append(f"localparam int DOMAIN_STATE = {state};")
    lines.append(f"localparam int DOMAIN_MEMORIES = {memories};")
    lines.append(f"localparam int DOMAIN_CLAMPS = {len(clamps)};")
    lines.append("")
    lines += probes
    lines.append("")
    lines += ["task automatic domain_force();", *forces, "endtask", ""]
    lines += ["task automatic domain_release();", *releases, "endtask", ""]
    lines += ["task automatic domain_scramble();", *scrambles, "endtask", ""]
    lines += ["task automatic domain_check_forced();", "    int kept = 0;", *readbacks]
    lines += ["    if (kept != 0)",
              "      fail($sformatf(\"%0d of the %0d forced pins are not unknown\", kept, DOMAIN_PINS));",
              "endtask", ""]
    lines += ["task automatic check_clamps();", *checks, "endtask", ""]
    args.out.write_text("\n".join(lines))
    print(f"{len(domain)} cells under {DOMAIN_PREFIX}: {pins} output pins forced to x, "
          f"{state} flip-flops and latches and {memories} SRAMs set to x while VDD_PYR is off; "
          f"{len(clamps)} clamps checked: {args.out}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run-time files for the four-state bench on a netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models", help="copy of the cell models with a clock-to-Q delay")
    models.add_argument("cells", type=pathlib.Path)
    models.add_argument("out", type=pathlib.Path)
    forces = commands.add_parser("domain", help="force, release and clamp checks of the switched domain")
    forces.add_argument("netlist", type=pathlib.Path)
    forces.add_argument("out", type=pathlib.Path)
    forces.add_argument("models", type=pathlib.Path, nargs="+")
    args = parser.parse_args(argv)
    if args.command == "models":
        return delayed_models(args)
    return domain_include(args)


if __name__ == "__main__":
    sys.exit(main())
