import pathlib
import sys

round_dir = pathlib.Path(sys.argv[1])


def figures(path):
    if not path.exists():
        sys.exit(f"eco: {path} is missing")
    values = {}
    for line in path.read_text().splitlines():
        key, value = line.split()
        values[key] = float(value)
    for key in ("setup", "hold", "shift_hold", "slew", "capacitance", "antenna", "open"):
        if key not in values:
            sys.exit(f"eco: {path} has no {key} figure")
    return values


# fewest failing checks, then least negative slack, then fewest misses
def rank(values):
    hold = min(values["hold"], values["shift_hold"])
    misses = values["slew"] + values["capacitance"]
    failed = (values["setup"] < 0) + (hold < 0) + (misses > 0) + (values["antenna"] > 0) + (values["open"] > 0)
    negative = min(values["setup"], 0.0) + min(hold, 0.0)
    return (failed, round(-negative, 4), misses + values["antenna"] + values["open"])


def line(name, values):
    return (f"{name}: setup {values['setup']:.3f} ns, hold {min(values['hold'], values['shift_hold']):.3f} ns, "
            f"{values['slew']:.0f} slew, {values['capacitance']:.0f} capacitance, {values['antenna']:.0f} antenna, "
            f"{values['open']:.0f} open")


before = figures(round_dir / "input_figures")
after = figures(round_dir / "figures")
print(line("input", before))
print(line("repaired", after))
gained = rank(after) < rank(before)
print("gain" if gained else "no gain")
sys.exit(0 if gained else 3)
