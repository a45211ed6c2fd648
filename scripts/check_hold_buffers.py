#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_hold_buffers.py     Hold buffer area of each level
# ----------------------------------------------------------------------
"""Holds the area of the hold repair's buffers in a level's final DEF to the target."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lefs  # noqa: E402
from def_reader import cell_kind, read_layout  # noqa: E402

LIMIT_PCT = 7.0

# The hold repair names every buffer that it inserts hold<number>; the
# setup repair's buffers and the port buffers have other names.
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")


def measure(path, masters):
    layout = read_layout(path)
    area, hold_area, holds, unknown = 0.0, 0.0, Counter(), set()
    for name, master, *_ in layout["components"]:
        kind = cell_kind(master, masters)
        if kind is None:
            unknown.add(master)
            continue
        if kind != "logic":
            continue
        width, height = masters[master]["size"]
        area += width * height
        if HOLD_NAME.match(name):
            hold_area += width * height
            holds[master] += 1
    return layout, area, hold_area, holds, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="final DEF of a hardened block, counted once for each placement")
    parser.add_argument("--report")
    args = parser.parse_args()

    masters = read_lefs(args.lefs)
    failures, lines = [], []

    def level(path):
        layout, area, hold_area, holds, unknown = measure(path, masters)
        label = layout["design"] or path
        percent = 100.0 * hold_area / area if area else 0.0
        lines.append(f"{label}: {sum(holds.values())} hold buffers, {hold_area:.1f} um2 of "
                     f"{area:.1f} um2 cell area ({percent:.2f}%)")
        lines.append(f"{label}: " + ", ".join(f"{n} {m}" for m, n in holds.most_common(6))
                     + (", ..." if len(holds) > 6 else ""))
        others = [m for m in holds if not BUFFER_MASTER.match(m)]
        if others:
            failures.append(f"{label}: hold repair cells that are not buffers, first {others[0]}")
        if unknown:
            failures.append(f"{label}: masters not in the LEF files, first {sorted(unknown)[0]}")
        if not area:
            failures.append(f"{label}: no cells")
        elif percent >= LIMIT_PCT:
            failures.append(f"{label}: hold buffers {percent:.2f}% of cell area, not under {LIMIT_PCT:.0f}%")
        return layout, area, hold_area

    layout, area, hold_area = level(args.def_file)

    # Whole block: each hardened block counts once per placement
    for item in args.block:
        master, path = item.split("=", 1)
        placements = sum(1 for component in layout["components"] if component[1] == master)
        if not placements:
            failures.append(f"no placement of {master} in {args.def_file}")
        _, block_area, block_hold = level(path)
        area += placements * block_area
        hold_area += placements * block_hold
        lines.append(f"{master}: {placements} placements")
    if args.block:
        percent = 100.0 * hold_area / area if area else 0.0
        lines.append(f"whole block: hold buffers {hold_area:.1f} um2 of {area:.1f} um2 ({percent:.2f}%), "
                     f"limit under {LIMIT_PCT:.0f}%")
        if percent >= LIMIT_PCT:
            failures.append(f"whole block: hold buffers {percent:.2f}% of cell area, not under {LIMIT_PCT:.0f}%")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("hold buffer check " + ("FAILED" if failures else "passed"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
