#!/usr/bin/env python3
# ----------------------------------------------------------------------
# path_split.py             Worst path of each class, item by item
# ----------------------------------------------------------------------
"""Splits the worst setup path of each endpoint class.

'pairs' writes the worst start and end of each class from a sign-off
run's endpoint rows (as scripts/path_classes.py sorts them), for
scripts/path_split.tcl. 'split' reads that script's full reports and
gives, for each class, the clock skew (capture less launch latency), the
macro's clock to output where a macro launches, the cells and their
count, the wire, setup and uncertainty. A report that can't be read
fails the script.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import path_classes  # noqa: E402

MACROS = ("fakeram", "fakeregfile")


def die(msg):
    print(f"path_split: {msg}", file=sys.stderr)
    sys.exit(1)


def pairs(args):
    path = os.path.join(args.run, "timing", args.mode, args.corner, "sta.tsv")
    worst = {}
    for side, name, value, end, start in path_classes.read(path, []):
        if side != "max":
            continue
        if args.latches:
            # every lockup latch, each its own class
            if name != "lockup latches":
                continue
            name = end.rsplit("/", 1)[0]
        if name not in worst or value < worst[name][0]:
            worst[name] = (value, start, end)
    if args.latches and not worst:
        die(f"{path}: no lockup latch endpoints")
    with open(args.out, "w") as fh:
        for name, (value, start, end) in sorted(worst.items(), key=lambda item: item[1][0]):
            if value > args.below:
                continue
            # A startpoint row names the register's output pin or a port
            fh.write(f"{name}\t{start}\t{end}\n")


LINE = re.compile(r"^\s*(\d+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])?\s*(\S.*)$")


def split_path(lines, period):
    """Items of one full_clock_expanded report, in ps."""
    header = {}
    for line in lines:
        for key in ("Startpoint", "Endpoint"):
            if line.startswith(key + ":"):
                header[key] = line.split()[1]
    if "Startpoint" not in header or "Endpoint" not in header:
        return None
    start, end = header["Startpoint"], header["Endpoint"]
    item = {"launch": None, "capture": None, "clock_to_output": 0.0, "macro": False, "cells": 0.0,
            "levels": 0, "wire": 0.0, "setup": None, "uncertainty": 0.0, "crpr": 0.0, "slack": None,
            "input_delay": None, "output_delay": None, "borrow": None}
    section = "launch"
    in_data = False
    clock_to_output_next = False
    for line in lines:
        text = line.strip()
        if "data arrival time" in text:
            section = "capture"
            continue
        if text.endswith("slack (MET)") or text.endswith("slack (VIOLATED)"):
            item["slack"] = float(text.split()[0])
            continue
        match = LINE.match(line)
        if not match:
            continue
        fanout, delay, time, description = match.group(1), float(match.group(2)), float(match.group(3)), match.group(5)
        pin = description.split()[0]
        if description.startswith("clock ") and ("edge" in description or "source latency" in description):
            continue
        if "clock uncertainty" in description:
            item["uncertainty"] = -delay
            continue
        if "clock reconvergence pessimism" in description:
            item["crpr"] = delay
            continue
        if "library setup time" in description:
            item["setup"] = -delay
            continue
        if "time borrowed" in description:
            item["borrow"] = delay
            continue
        if "output external delay" in description:
            item["output_delay"] = -delay
            continue
        if section == "launch":
            if "input external delay" in description:
                item["input_delay"] = delay
                item["launch"] = time - delay
                in_data = True
                continue
            if not in_data:
                if pin.startswith(start + "/") and fanout is None:
                    item["launch"] = time
                    in_data = True
                    clock_to_output_next = True
                continue
            if clock_to_output_next and fanout is not None:
                item["clock_to_output"] = delay
                item["macro"] = "fakeram" in description or "fakeregfile" in description
                clock_to_output_next = False
                continue
            if fanout is None or "(in)" in description:
                item["wire"] += delay
            else:
                item["cells"] += delay
                item["levels"] += 1
        else:
            if pin.startswith(end + "/") and fanout is None and item["capture"] is None:
                item["capture"] = time - period
    if item["slack"] is None:
        return None
    return item


def split(args):
    text = open(args.report).read()
    blocks = text.split("class: ")[1:]
    if not blocks:
        die(f"{args.report}: no paths")
    borrows = []
    print(f"{'class':22} {'slack':>7} {'skew':>7} {'crpr':>5} {'clk-q':>6} {'cells':>6} {'levels':>6} "
          f"{'wire':>6} {'setup':>6} {'io':>6}")
    for block in blocks:
        name, _, body = block.partition("\n")
        if "No paths found" in body:
            die(f"{args.report}: no path for class {name}")
        item = split_path(body.splitlines(), args.period)
        if item is None:
            die(f"{args.report}: unread path for class {name}")
        launch, capture = item["launch"], item["capture"]
        skew = capture - launch if launch is not None and capture is not None else float("nan")
        setup = item["setup"] if item["setup"] is not None else float("nan")
        port = item["input_delay"] if item["input_delay"] is not None else item["output_delay"]
        port = port if port is not None else float("nan")
        notes = []
        if item["macro"]:
            notes.append("macro launch")
        if item["borrow"] is not None:
            notes.append(f"borrows {item['borrow']:.1f}")
        if args.window is not None and item["borrow"] is not None:
            borrows.append((item["borrow"], name))
        print(f"{name:22} {item['slack']:7.1f} {skew:7.1f} {item['crpr']:5.1f} {item['clock_to_output']:6.1f} "
              f"{item['cells']:6.1f} {item['levels']:6d} {item['wire']:6.1f} {setup:6.1f} {port:6.1f} "
              f"{' '.join(notes)}")
    if args.window is not None:
        if not borrows:
            die(f"{args.report}: no latch path with a borrow line")
        borrowing = [b for b in borrows if b[0] > 0.0]
        worst = max(borrows)
        outside = [b for b in borrows if b[0] > args.window]
        print(f"latches: {len(borrows)} timed, {len(borrowing)} borrow, most {worst[0]:.1f} ps ({worst[1]}), "
              f"window {args.window:.1f} ps, {len(outside)} beyond it")
        if outside:
            sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="action", required=True)
    one = sub.add_parser("pairs")
    one.add_argument("run")
    one.add_argument("--mode", default="func")
    one.add_argument("--corner", default="SS")
    one.add_argument("--below", type=float, default=1e9, help="only classes whose worst slack is at most this")
    one.add_argument("--out", required=True)
    one.add_argument("--latches", action="store_true", help="one pair for each lockup latch")
    two = sub.add_parser("split")
    two.add_argument("report")
    two.add_argument("--period", type=float, required=True, help="core period in ps")
    two.add_argument("--window", type=float, help="latest borrow a latch may take, in ps; fails beyond it")
    args = parser.parse_args()
    if args.action == "pairs":
        pairs(args)
    else:
        split(args)


if __name__ == "__main__":
    main()
