#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_slvt.py             SLVT share of the cells of each level
# ----------------------------------------------------------------------
"""Holds the SLVT share of a level's final DEF, and of the whole block, to the target."""

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lefs  # noqa: E402
from def_reader import cell_kind, read_layout, threshold  # noqa: E402

LIMIT_PCT = 25.0


def census(path, masters):
    layout = read_layout(path)
    counts, left_out, unknown = Counter(), Counter(), set()
    for name, master, *_ in layout["components"]:
        kind = cell_kind(master, masters)
        if kind is None:
            unknown.add(master)
        elif kind != "logic":
            left_out[kind] += 1
        else:
            counts[threshold(master) or "other"] += 1
    return counts, left_out, unknown, layout


def share(counts):
    total = sum(counts.values())
    return total, 100.0 * counts["SLVT"] / total if total else 0.0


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
        counts, left_out, unknown, layout = census(path, masters)
        label = layout["design"] or path
        total, percent = share(counts)
        lines.append(f"{label}: {total} cells, SLVT {counts['SLVT']} ({percent:.2f}%), "
                     f"LVT {counts['LVT']}, RVT {counts['RVT']}")
        lines.append(f"{label}: left out {left_out['fill']} fill and decap, {left_out['tap']} taps, "
                     f"{left_out['block']} macros and blocks")
        if unknown:
            failures.append(f"{label}: masters not in the LEF files, first {sorted(unknown)[0]}")
        if counts["other"]:
            failures.append(f"{label}: {counts['other']} cells of no threshold flavour")
        if not total:
            failures.append(f"{label}: no cells")
        elif percent > LIMIT_PCT:
            failures.append(f"{label}: SLVT {percent:.2f}% of cells, over {LIMIT_PCT:.0f}%")
        return counts, layout

    counts, layout = level(args.def_file)

    # Whole block: each hardened block counts once per placement
    whole = Counter(counts)
    for item in args.block:
        master, path = item.split("=", 1)
        placements = sum(1 for component in layout["components"] if component[1] == master)
        if not placements:
            failures.append(f"no placement of {master} in {args.def_file}")
        block_counts, _ = level(path)
        for flavour, number in block_counts.items():
            whole[flavour] += placements * number
        lines.append(f"{master}: {placements} placements")
    if args.block:
        total, percent = share(whole)
        lines.append(f"whole block: {total} cells, SLVT {whole['SLVT']} ({percent:.2f}%), limit {LIMIT_PCT:.0f}%")
        if percent > LIMIT_PCT:
            failures.append(f"whole block: SLVT {percent:.2f}% of cells, over {LIMIT_PCT:.0f}%")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("SLVT check " + ("FAILED" if failures else "passed"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
