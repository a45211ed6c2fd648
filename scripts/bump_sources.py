#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bump_sources.py           Bump feed points for the top's drop check
# ----------------------------------------------------------------------
"""Write each bump of bex_top as feed points on the M9 straps under its pad.

Every bump stands on one 50 um grid, with the rails alternating along rows and
columns, and each 16 um pad lies wholly inside the die. Every M9 strap of the
pad's rail that runs under it gets points along its centre line. The points
are written as a configuration part that the top's sign-off configuration
includes, made from the layout that the sign-off reads.
"""

import argparse
import re
import sys

BUMP_PITCH  = 50.0
PAD_SIZE    = 16.0
POINT_STEP  = 5.0           # along a strap, within the pad
LAYER       = "M9"
GRID_ORIGIN = (25.0, 10.0)   # the lower left bump, VDD
RAILS       = ("VDD", "VSS")


def read_def(path):
    """Die box and {net: [(x, y0, y1)]} of vertical M9 strap centre lines, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    straps = {}
    for net, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        if net not in RAILS:
            continue
        pattern = rf"(?:ROUTED|NEW) {LAYER} (\d+)[^(]*\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)"
        for width, x0, y0, x1, y1 in re.findall(pattern, body):
            if x1 != "*" and x1 != x0:
                continue
            y1 = y0 if y1 == "*" else y1
            low, high = sorted((float(y0) / units, float(y1) / units))
            straps.setdefault(net, []).append((float(x0) / units, low, high))
    return die, straps


def bumps(net, die):
    x0, y0 = GRID_ORIGIN
    half = PAD_SIZE / 2.0
    column = 0
    while x0 + column * BUMP_PITCH + half <= die[2]:
        row = 0
        while y0 + row * BUMP_PITCH + half <= die[3]:
            if RAILS[(column + row) % 2] == net:
                yield x0 + column * BUMP_PITCH, y0 + row * BUMP_PITCH
            row += 1
        column += 1


def feed_points(net, die, straps):
    half = PAD_SIZE / 2.0
    points = []
    for bump_x, bump_y in bumps(net, die):
        under = [strap for strap in straps.get(net, []) if abs(strap[0] - bump_x) <= half]
        if not under:
            sys.exit(f"bump_sources.py: no {LAYER} strap of {net} under the bump at ({bump_x}, {bump_y})")
        for x, low, high in under:
            for step in (-1, 0, 1):
                y = bump_y + step * POINT_STEP
                if low <= y <= high:
                    points.append((x, y))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="routed DEF of bex_top")
    parser.add_argument("output", help="configuration part to write")
    args = parser.parse_args()

    die, straps = read_def(args.layout)
    lines = [f"# Bump feed points of {args.layout}, written by scripts/bump_sources.py", "[power.sources]"]
    for net in RAILS:
        points = feed_points(net, die, straps)
        body = ",\n    ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"{net} = [\n    {body},\n]")
        print(f"bump_sources.py: {net} {len(list(bumps(net, die)))} bumps, {len(points)} feed points")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
