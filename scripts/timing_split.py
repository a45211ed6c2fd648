#!/usr/bin/env python3
# ----------------------------------------------------------------------
# timing_split.py           Sign-off slack by endpoint kind
# ----------------------------------------------------------------------
"""Worst setup and hold of each mode and corner, by endpoint kind.

Reads the per-endpoint slack rows that sign-off's timing check wrote
(timing/MODE/CORNER/sta.tsv of a sign-off run) and gives, for each mode
and corner, the worst setup and hold apart for registers and macro pins,
lockup latches, clock gate enables and output ports, and apart again for
the endpoints whose worst path starts at the scan_en pin. Fails on a missing
mode or corner, a file without slack rows, or a row it cannot read.
"""

import argparse
import os
import sys


KINDS = ("registers", "latches", "clock gates", "outputs")
SCAN_ENABLE = "from scan_en"
COLUMNS = KINDS + (SCAN_ENABLE,)


def die(msg):
    print(f"timing_split: {msg}", file=sys.stderr)
    sys.exit(1)


def kind_of(fields):
    # slack, max|min, "[latch |output ]setup|hold", flag, value, endpoint, startpoint
    words = fields[2].split()
    end = fields[-2]
    if "output" in words:
        return "outputs"
    if "latch" in words:
        return "latches"
    if end.endswith("/ENA") or end.endswith("/SE"):
        return "clock gates"
    return "registers"


def read(path):
    worst = {}
    rows = 0
    with open(path) as fh:
        for line in fh:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                die(f"{path}: unread slack row: {line[:100]}")
            try:
                value = float(fields[-3]) * 1000.0
            except ValueError:
                die(f"{path}: unread slack value: {line[:100]}")
            keys = [(fields[1], kind_of(fields))]
            if fields[-1] == "scan_en":
                keys.append((fields[1], SCAN_ENABLE))
            for key in keys:
                if key not in worst or value < worst[key][0]:
                    worst[key] = (value, fields[-2])
            rows += 1
    if rows == 0:
        die(f"{path}: no slack rows")
    return worst


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("run", help="sign-off run folder")
    ap.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "bist"])
    ap.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = ap.parse_args()

    print(f"{'mode':8} {'corner':6} {'side':5} " + " ".join(f"{k:>12}" for k in COLUMNS) + "  worst endpoint")
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(args.run, "timing", mode, corner, "sta.tsv")
            if not os.path.isfile(path):
                die(f"missing {path}")
            worst = read(path)
            for side, name in (("max", "setup"), ("min", "hold")):
                cells = []
                low = None
                for kind in COLUMNS:
                    if (side, kind) in worst:
                        value, end = worst[(side, kind)]
                        cells.append(f"{value:12.1f}")
                        if kind in KINDS and (low is None or value < low[0]):
                            low = (value, end)
                    else:
                        cells.append(f"{'none':>12}")
                print(f"{mode:8} {corner:6} {name:5} " + " ".join(cells) + f"  {low[1] if low else '-'}")


if __name__ == "__main__":
    main()
