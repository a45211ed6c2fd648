#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_pin_order.py        North edge order of the top's pins
# ----------------------------------------------------------------------
"""Holds the north pins of the top's final DEF to the rasterizer's order."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import read_layout  # noqa: E402

STRIPS = 4
TRAP_BITS = 128
WORD_BITS = 256


def strip_order():
    names = []
    for signal in ("valid", "ready", "last"):
        names += [f"out{strip}_{signal}" for strip in range(STRIPS)]
    for bit in range(TRAP_BITS):
        names += [f"out{strip}_data[{bit}]" for strip in range(STRIPS)]
    return names


def input_pins():
    return {"in_valid", "in_ready"} | {f"in_data[{bit}]" for bit in range(WORD_BITS)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--report")
    args = parser.parse_args()

    layout = read_layout(args.def_file, pins=True)
    dbu = layout["dbu"]
    top_edge = layout["die"][3] / dbu
    failures, lines = [], []

    north = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["at"] is None:
            continue
        x, y = (value / dbu for value in pin["at"])
        if abs(y - top_edge) < 1.0:
            north.append((x, name))
    north.sort()
    names = [name for _, name in north]
    lines.append(f"north pins {len(names)}")

    # Input stream first, from the west
    inputs = input_pins()
    placed_inputs = [name for name in names if name in inputs]
    if set(placed_inputs) != inputs:
        failures.append(f"{len(inputs - set(placed_inputs))} input pins not on the north edge")
    first_output = next((index for index, name in enumerate(names) if name.startswith("out")), len(names))
    late = [name for name in names[first_output:] if name in inputs]
    if late:
        failures.append(f"{len(late)} input pins east of the first strip output pin, first {late[0]}")
    data = [int(re.search(r"\[(\d+)\]", name).group(1)) for name in placed_inputs if name.startswith("in_data")]
    lines.append(f"input pins {len(placed_inputs)}, data bits "
                 + ("in increasing order" if data == sorted(data) else "not in increasing order"))

    # Strip outputs interleaved strip by strip
    wanted = strip_order()
    outputs = [name for name in names if name.startswith("out")]
    if outputs != wanted:
        for index, (have, want) in enumerate(zip(outputs + [""] * len(wanted), wanted)):
            if have != want:
                failures.append(f"strip output {index} from the west is {have or 'missing'}, not {want}")
                break
        if len(outputs) != len(wanted):
            failures.append(f"{len(outputs)} strip output pins on the north edge, not {len(wanted)}")
    stretch = [x for x, name in north if name.startswith("out")]
    if stretch:
        lines.append(f"strip outputs {len(outputs)}, x {stretch[0]:.3f} to {stretch[-1]:.3f} um, "
                     f"centre {(stretch[0] + stretch[-1]) / 2:.3f} um")
    others = [name for name in names if name not in inputs and not name.startswith("out")]
    if others:
        failures.append(f"{len(others)} other pins on the north edge, first {others[0]}")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("pin order check " + ("FAILED" if failures else "passed"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
