#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_ci_gate.py          Router DRC and slack of a level's last route
# ----------------------------------------------------------------------
"""Fails on a router DRC violation or a negative setup or hold slack that signoff/pending doesn't list."""

import argparse
import fnmatch
import re
import sys

# Lines of the flow's timing summaries, one per corner
LANE_LINE = re.compile(r"^(\w+) setup wns (-?[\d.]+) ps tns (-?[\d.]+) ps, hold wns (-?[\d.]+) ps tns (-?[\d.]+) ps")
TOP_LINE = re.compile(r"^(\w+) (max|min) worst slack (-?[\d.]+) ps, total negative (-?[\d.]+) ps")


def read_timing(path):
    """Worst setup and hold slack in ps, by corner."""
    slack = {"setup": {}, "hold": {}}
    with open(path) as handle:
        for line in handle:
            found = LANE_LINE.match(line)
            if found:
                corner = found.group(1)
                slack["setup"][corner] = float(found.group(2))
                slack["hold"][corner] = float(found.group(4))
                continue
            found = TOP_LINE.match(line)
            if found:
                corner, side, worst = found.group(1), found.group(2), float(found.group(3))
                slack["setup" if side == "max" else "hold"][corner] = worst
    return slack


def read_drc(path):
    with open(path) as handle:
        return sum(1 for line in handle if line.startswith("violation type:"))


def read_pending(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                rows.append((words[0], words[1].strip() if len(words) > 1 else ""))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="design name, as in signoff/pending")
    parser.add_argument("--drc", required=True, help="router DRC report of the last route")
    parser.add_argument("--timing", required=True, nargs="+", help="the flow's timing summary of the last route")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    failures, lines, figures = [], [], {}
    try:
        count = read_drc(args.drc)
        figures["route_drc"] = (count, f"{count} router DRC violations")
    except OSError as error:
        failures.append(f"no router DRC report ({error})")
    for path in args.timing:
        try:
            slack = read_timing(path)
        except OSError as error:
            failures.append(f"no timing summary ({error})")
            continue
        for kind in ("setup", "hold"):
            if not slack[kind]:
                failures.append(f"{path}: no {kind} slack found")
                continue
            corner, worst = min(slack[kind].items(), key=lambda pair: pair[1])
            if kind not in figures or worst < figures[kind][0]:
                figures[kind] = (worst, f"{kind} {worst:.1f} ps at {corner} ({path})")
    try:
        pending = read_pending(args.pending)
    except OSError as error:
        failures.append(f"no pending list ({error})")
        pending = []

    for kind in ("route_drc", "setup", "hold"):
        if kind not in figures:
            continue
        value, text = figures[kind]
        key = f"{args.level}/{kind}"
        rows = [row for row in pending if fnmatch.fnmatchcase(key, row[0])]
        missed = value > 0 if kind == "route_drc" else value < 0
        if missed and rows:
            lines.append(f"{key}: {text}, pending: {rows[0][1]}")
        elif missed:
            lines.append(f"{key}: {text}")
            failures.append(f"{key}: {text}, not in {args.pending}")
        else:
            lines.append(f"{key}: {text}")
            if rows:
                lines.append(f"note: {args.pending} lists {rows[0][0]}, under which nothing fails")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"{args.level} route gate " + ("FAILED" if failures else "passed"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
