#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_head_hops.py         Hop from each scan head into its lane
# ----------------------------------------------------------------------
"""Distance from each top chain's last head register to its lane's input.

On a layout, the register before each scan_lockup_<chain>_in in the top's
chain report is measured to that latch, both at their placed origins in
the DEF. On a plan, the last head register of each chain is measured to
the lane's input pin.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import bare, read_layout  # noqa: E402

HEADER = re.compile(r"^chain\s+(\d+)\s+cells\s+\d+\s+top\s+\d+\s+lane\s+(\S+)\s+chain\s+\d+\s+of\s+\d+\s*$")
ENTRY  = re.compile(r"^  (\S+) (port|flop|latch|lane)(?: (\S+))?\s*$")


class InputError(Exception):
    pass


# ======================================================================
# Readers
# ======================================================================
def report_heads(path):
    """{chain: (lane, last head register, latch)} from the top's chain report."""
    heads, chain, lane, last = {}, None, None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            header, entry = HEADER.match(line), ENTRY.match(line)
            if header:
                chain, lane, last = int(header.group(1)), header.group(2), None
                continue
            if chain is None or entry is None:
                raise InputError(f"{path}:{number}: can't parse '{line}'")
            name, kind = entry.group(1), entry.group(2)
            if kind == "flop":
                last = name
            elif kind == "latch" and name == f"scan_lockup_{chain}_in":
                if last is None:
                    raise InputError(f"{path}:{number}: chain {chain} reaches its lane latch with no head")
                heads[chain] = (lane, last, name)
    return heads


def plan_heads(path):
    """{chain: last head register} from a scan plan."""
    heads = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in ("head", "tail") or not fields[0].isdigit():
                raise InputError(f"{path}:{number}: can't parse '{line.rstrip()}'")
            if fields[1] == "head":
                heads[int(fields[0])] = fields[2]
    return heads


def read_points(path, columns):
    """First column to (x, y) from the next two, in um."""
    points = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != columns:
                raise InputError(f"{path}:{number}: can't parse '{line.rstrip()}'")
            try:
                points[fields[0]] = (float(fields[1]), float(fields[2]))
            except ValueError:
                raise InputError(f"{path}:{number}: can't parse '{line.rstrip()}'")
    return points


# ======================================================================
# Measures
# ======================================================================
def on_layout(args):
    heads = report_heads(args.report)
    layout = read_layout(args.def_file)
    scale = layout["dbu"]
    places = {name: (x, y) for name, _, x, y, _ in layout["components"]}
    rows = []
    for chain in range(args.chains):
        if chain not in heads:
            raise InputError(f"{args.report}: chain {chain} has no scan_lockup_{chain}_in")
        lane, register, latch = heads[chain]
        ends = []
        for name in (bare(register), latch):
            if places.get(name, (None, None))[0] is None:
                raise InputError(f"{args.def_file}: {name} is missing or not placed")
            ends.append(tuple(value / scale for value in places[name]))
        rows.append((chain, lane, bare(register), ends[0], ends[1]))
    return rows


def on_plan(args):
    heads = plan_heads(args.plan)
    flops = read_points(args.flops, 4)
    pins = read_points(args.inputs, 3)
    rows = []
    for chain in range(args.chains):
        if chain not in heads:
            raise InputError(f"{args.plan}: chain {chain} has no head")
        if heads[chain] not in flops:
            raise InputError(f"{args.flops}: no {heads[chain]}")
        if str(chain) not in pins:
            raise InputError(f"{args.inputs}: no pin for chain {chain}")
        rows.append((chain, f"u_lane{chain // args.per_lane}", bare(heads[chain]),
                     flops[heads[chain]], pins[str(chain)]))
    return rows


def main():
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--chains", type=int, default=60)
    common.add_argument("--over", type=float, default=0.0, help="list only hops longer than this (um)")
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    modes = parser.add_subparsers(dest="mode", required=True)
    layout = modes.add_parser("layout", parents=[common], help="a placed or routed top")
    layout.add_argument("def_file", metavar="def")
    layout.add_argument("report", help="the top's scan chain report")
    plan = modes.add_parser("plan", parents=[common], help="a scan plan before stitching")
    plan.add_argument("plan")
    plan.add_argument("flops", help="scan flops: name, x, y (um) and clock a line")
    plan.add_argument("inputs", help="each chain's lane input pin: chain, x, y (um)")
    plan.add_argument("--per-lane", type=int, default=15)
    args = parser.parse_args()

    try:
        rows = on_layout(args) if args.mode == "layout" else on_plan(args)
    except (InputError, OSError) as error:
        print(f"scan_head_hops.py: {error}", file=sys.stderr)
        return 1

    hops = [abs(start[0] - end[0]) + abs(start[1] - end[1]) for _, _, _, start, end in rows]
    target = "latch" if args.mode == "layout" else "pin"
    print(f"{'chain':>5}  {'lane':<8} {'register x':>10} {'y':>8} {target + ' x':>8} {'y':>8} {'hop um':>7}  register")
    for (chain, lane, register, start, end), length in zip(rows, hops):
        if length > args.over:
            print(f"{chain:>5}  {lane:<8} {start[0]:>10.1f} {start[1]:>8.1f} {end[0]:>8.1f} {end[1]:>8.1f} "
                  f"{length:>7.1f}  {register}")
    print(f"hops {min(hops):.1f} to {max(hops):.1f} um, "
          f"{sum(length > args.over for length in hops)} of {len(hops)} over {args.over:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
