#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_channels.py         Channel widths around the top's lanes
# ----------------------------------------------------------------------
"""Holds the channels between the top's placed lanes, and to the core edge, to the target."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_config, read_lefs  # noqa: E402
from def_reader import read_layout  # noqa: E402

LANE_MASTER = "bex_lane"


def box_of(component, masters, dbu):
    name, master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > 0.001


def facing(box, others, side, core):
    """Nearest edge that a side of box faces: another hard object or the core edge."""
    x0, y0, x1, y1 = box
    best, what = {"west": (x0 - core[0], "core edge"), "east": (core[2] - x1, "core edge"),
                  "south": (y0 - core[1], "core edge"), "north": (core[3] - y1, "core edge")}[side]
    for name, (a0, b0, a1, b1) in others:
        if side in ("west", "east") and overlap(y0, y1, b0, b1):
            gap = x0 - a1 if side == "west" else a0 - x1
        elif side in ("south", "north") and overlap(x0, x1, a0, a1):
            gap = y0 - b1 if side == "south" else b0 - y1
        else:
            continue
        if -0.001 < gap < best:
            best, what = gap, name
    return best, what


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--regions", nargs="*", default=[], metavar="SIDE[:LANE]",
                        help="lane sides that face a region of the top's own logic, reported only")
    parser.add_argument("--report")
    args = parser.parse_args()

    settings = read_config(args.config)
    masters = read_lefs(args.lefs)
    layout = read_layout(args.def_file)
    dbu = layout["dbu"]
    failures, lines = [], []
    limit = float(settings["max_channel"])
    margin = float(settings["core_margin"])
    die = [value / dbu for value in layout["die"]]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)

    hard, lanes = [], []
    for component in layout["components"]:
        master = masters.get(component[1])
        if master is None or not master["class"].startswith("BLOCK"):
            continue
        if component[2] is None:
            failures.append(f"{component[0]} is not placed")
            continue
        box = box_of(component, masters, dbu)
        hard.append((component[0], box))
        if component[1] == LANE_MASTER:
            lanes.append((component[0], box))
    lanes.sort(key=lambda lane: lane[1][0])
    lines.append(f"core {core[0]:.3f} {core[1]:.3f} to {core[2]:.3f} {core[3]:.3f} um, "
                 f"{len(lanes)} lanes, {len(hard) - len(lanes)} macros")
    if not lanes:
        failures.append(f"no {LANE_MASTER} placed in {args.def_file}")

    regions = {tuple(item.split(":", 1)) if ":" in item else (item, None) for item in args.regions}
    widest = 0.0
    for name, box in lanes:
        others = [(other, other_box) for other, other_box in hard if other != name]
        row = []
        for side in ("west", "east", "south", "north"):
            gap, what = facing(box, others, side, core)
            region = (side, None) in regions or (side, name) in regions
            row.append(f"{side} {gap:.2f} to {what}" + (" (region)" if region else ""))
            if region:
                continue
            widest = max(widest, gap)
            if gap > limit + 0.001:
                failures.append(f"{name}: {side} channel {gap:.2f} um to {what}, over {limit:.0f} um")
        lines.append(f"{name} at ({box[0]:.3f}, {box[1]:.3f}): " + ", ".join(row))
    lines.append(f"widest channel {widest:.2f} um (limit {limit:.0f} um)")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("channel check " + ("FAILED" if failures else "passed"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
