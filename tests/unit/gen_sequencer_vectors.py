#!/usr/bin/env python3
"""Cycle stimulus and expected outputs of the power sequencer from the model."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import demosaic_model as model

COMMAND = "python3 tests/unit/gen_sequencer_vectors.py"
INPUTS = ("rst_n", "good", "enable", "frame_start", "output_start", "output_frame", "status_clear")
OUTPUTS = ("pwr_req", "iso", "domain_clock_enable", "domain_rst_n", "cg_force", "select_next", "pwr_fail")


class Scenario:

    def __init__(self, settle_cycles):
        self.settle_cycles = settle_cycles
        self.sequencer = model.PowerSequencer(settle_cycles)
        self.level = {name: 0 for name in INPUTS}
        self.words = []
        self.trace = []

    def run(self, cycles, **pulses):
        for _ in range(cycles):
            inputs = dict(self.level, **pulses)
            pulses = {}
            if not inputs["rst_n"]:
                self.sequencer.reset()
                outputs = self.sequencer.cycle(inputs["good"], 0)
                self.sequencer.reset()
            else:
                outputs = self.sequencer.cycle(inputs["good"], inputs["enable"], inputs["frame_start"],
                                               inputs["output_start"], inputs["output_frame"],
                                               inputs["status_clear"])
            word = sum(inputs[name] << bit for bit, name in enumerate(INPUTS))
            word |= sum(outputs[name] << (8 + bit) for bit, name in enumerate(OUTPUTS))
            word |= outputs["state"] << 16
            self.words.append(word)
            self.trace.append(outputs)

    def set(self, **levels):
        self.level.update(levels)

    @property
    def now(self):
        return len(self.words)

    def first_reset_after(self, cycle):
        for index in range(cycle, len(self.trace)):
            if self.trace[index]["state"] == model.RESET:
                return index
        return None


def build(settle_cycles):
    wait = settle_cycles
    scenario = Scenario(settle_cycles)
    checks = []

    # reset, then pyramid_enable with the regulator's pwr_good still low
    scenario.run(4)
    scenario.set(rst_n=1)
    scenario.run(6)
    scenario.set(enable=1)
    scenario.run(20)

    # a fall inside the wait, so the wait starts again at the next rise
    if wait:
        scenario.set(good=1)
        scenario.run(wait // 2)
        scenario.set(good=0)
        scenario.run(12)

    # a fall that the state machine sees in the last cycle of the wait
    rise = scenario.now
    scenario.set(good=1)
    scenario.run(wait + 2)
    scenario.set(good=0)
    scenario.run(12)
    checks.append(("fall seen in the last wait cycle sets no pwr_fail", scenario.trace[-1]["pwr_fail"] == 0))
    checks.append(("no RESET after a fall in the last wait cycle", scenario.first_reset_after(rise) is None))

    # With the wait, a fall at the pin in its last cycle is seen in the first
    # two RESET cycles and sets no pwr_fail; one cycle later it falls in the
    # first RESET cycle and sets it
    if wait:
        for offset in (3, 4):
            rise = scenario.now
            scenario.set(good=1)
            scenario.run(wait + offset)
            scenario.set(good=0)
            scenario.run(12)
            checks.append((f"fall at the pin {offset} cycles after the wait's count sets no pwr_fail", scenario.trace[-1]["pwr_fail"] == 0))
            checks.append((f"first RESET cycle before the fall at {offset}", scenario.first_reset_after(rise) == rise + wait + 5))
    late = 5 if wait else 3
    rise = scenario.now
    scenario.set(good=1)
    scenario.run(wait + late)
    scenario.set(good=0)
    scenario.run(12)
    checks.append(("fall in the first RESET cycle sets pwr_fail", scenario.trace[-1]["pwr_fail"] == 1))
    checks.append(("first RESET cycle after that rise", scenario.first_reset_after(rise) == rise + wait + 5))
    scenario.run(2, status_clear=1)

    # full power-up: a frame starts after the clamps opened, its output frame after that
    rise = scenario.now
    scenario.set(good=1)
    scenario.run(wait + 30)
    scenario.run(1, frame_start=1)
    scenario.run(20)
    scenario.run(1, output_start=1)
    scenario.set(output_frame=1)
    scenario.run(40)
    on = scenario.trace[-1]["state"] == model.ON and scenario.trace[-1]["iso"] == 0
    checks.append(("power-up reaches ON with the clamps open", on))

    # pyramid_enable cleared inside an output frame waits for its end
    scenario.set(enable=0)
    scenario.run(10)
    scenario.set(output_frame=0)
    scenario.run(6)
    checks.append(("power-down at the end of the output frame", scenario.trace[-1]["state"] == model.OFF))

    # pyramid_enable set again with pwr_good held high: the wait counts from WAIT_GOOD
    scenario.set(enable=1)
    scenario.run(wait + 30)
    scenario.run(1, frame_start=1)
    scenario.run(8)

    # a fall in READY sets pwr_fail and closes the clamps at once
    scenario.set(good=0)
    scenario.run(10)
    checks.append(("fall in READY sets pwr_fail", scenario.trace[-1]["pwr_fail"] == 1))
    scenario.run(2, status_clear=1)

    # pyramid_enable cleared inside the wait, or in WAIT_GOOD without one
    rise = scenario.now
    if wait:
        scenario.set(good=1)
        scenario.run(wait // 2 + 5)
    scenario.set(enable=0)
    scenario.run(3)
    off = scenario.trace[-1]["state"] == model.OFF and scenario.trace[-1]["pwr_req"] == 0
    checks.append(("pyramid_enable cleared in the wait goes to OFF", off))
    scenario.set(good=1)
    scenario.run(wait + 30)
    checks.append(("no RESET after the clear", scenario.first_reset_after(rise) is None))

    # once more through the whole wait from a rise, and down in WARM
    scenario.set(good=0)
    scenario.run(5)
    scenario.set(enable=1)
    scenario.run(10)
    rise = scenario.now
    scenario.set(good=1)
    scenario.run(wait + 40)
    checks.append(("first RESET cycle after the last rise", scenario.first_reset_after(rise) == rise + wait + 5))
    scenario.set(enable=0)
    scenario.run(10)
    return scenario, checks


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settle", type=int, required=True, help="settle wait in cycles (0 for release 1.1)")
    parser.add_argument("--out", type=Path, required=True, help="vector file to write")
    args = parser.parse_args(argv)

    scenario, checks = build(args.settle)
    failed = [name for name, passed in checks if not passed]
    for name in failed:
        print(f"model: {name}: not met")
    if failed:
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"// {COMMAND} --settle {args.settle}\n")
        handle.write(f"{len(scenario.words):08x}\n")
        for word in scenario.words:
            handle.write(f"{word:08x}\n")
    print(f"settle {args.settle}: {len(scenario.words)} cycles, {len(checks)} model checks met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
