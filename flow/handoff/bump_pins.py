#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bump_pins.py              Top abstract supply pins at the bumps
# ----------------------------------------------------------------------
"""Give the supply pins of the top's abstract as M9 pieces under the bumps.

The abstract carries each supply as its whole M9 straps. Each bump pad
becomes a port of its own, made of the pieces of its rail's straps that
run under the pad. The bump grid is that of the sign-off feed points.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from bump_sources import LAYER, PAD_SIZE, RAILS, bumps  # noqa: E402


def pin_block(text, net):
    match = re.search(rf"^  PIN {net}\n(.*?)^  END {net}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"bump_pins.py: the abstract has no pin {net}")
    return match


def straps(block, net):
    """[(x0, y0, x1, y1)] of the net's rectangles on the bump layer, in um."""
    found, layer = [], None
    for line in block.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == LAYER:
            found.append(tuple(float(value) for value in words[1:5]))
    if not found:
        sys.exit(f"bump_pins.py: pin {net} has no {LAYER} shape")
    return found


def ports(net, die, shapes):
    half = PAD_SIZE / 2.0
    lines = []
    for x, y in bumps(net, die):
        under = [(x0, max(y0, y - half), x1, min(y1, y + half)) for x0, y0, x1, y1 in shapes
                 if abs((x0 + x1) / 2.0 - x) <= half and y0 < y + half and y1 > y - half]
        if not under:
            sys.exit(f"bump_pins.py: no {LAYER} strap of {net} under the bump at ({x}, {y})")
        lines += ["    PORT", f"      LAYER {LAYER} ;"]
        lines += [f"        RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in under]
        lines.append("    END")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="abstract of bex_top as written")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))

    for net in RAILS:
        match = pin_block(text, net)
        block = match.group(1)
        head = [line for line in block.splitlines() if line.split()[:1] in (["DIRECTION"], ["USE"])]
        body = ports(net, die, straps(block, net))
        pin = "\n".join([f"  PIN {net}", *head, *body, f"  END {net}"]) + "\n"
        text = text[:match.start()] + pin + text[match.end():]
        print(f"bump_pins.py: {net} {body.count('    PORT')} bumps on {LAYER}")

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
