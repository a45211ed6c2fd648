#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_utilization.py      Lane utilization at the start and final
# ----------------------------------------------------------------------
"""Holds the lane's starting and final utilization to the floorplan targets.

A starting utilization off its target passes only as a listed miss: a row
'bex_lane/start_utilization' of signoff/pending whose reason begins with
the figure listed (such as '63.5%'), which the measured one may not exceed.
A listed row that no longer fails is a fault, so that the list stays true."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_config, read_lefs  # noqa: E402
from def_reader import cell_kind, read_layout  # noqa: E402

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\S+)\s*\(")


def netlist_masters(path, masters):
    counts = Counter()
    with open(path) as handle:
        for line in handle:
            found = INSTANCE.match(line)
            if found and found.group(1) in masters:
                counts[found.group(1)] += 1
    return counts


def read_pending(path):
    """{key: reason} of the project's own rows, whose keys hold no colon."""
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def area_of(counts, masters):
    return sum(n * masters[m]["size"][0] * masters[m]["size"][1] for m, n in counts.items())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the lane")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the lane")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--pending", required=True, help="signoff/pending")
    parser.add_argument("--report")
    args = parser.parse_args()

    settings = read_config(args.config)
    masters = read_lefs(args.lefs)
    layout = read_layout(args.def_file)
    dbu = layout["dbu"]
    failures, lines = [], []

    # ------------------------------------------------------------------
    # Core
    # ------------------------------------------------------------------
    x0, y0, x1, y1 = (value / dbu for value in layout["die"])
    margin = float(settings["core_margin"])
    width, height = x1 - x0 - 2 * margin, y1 - y0 - 2 * margin
    core = width * height
    lines.append(f"core {width:.3f} x {height:.3f} um, {core:.1f} um2")
    if abs(x1 - x0 - float(settings["lane_width"])) > 0.001 or abs(y1 - y0 - float(settings["lane_height"])) > 0.001:
        failures.append(f"outline {x1 - x0} x {y1 - y0} is not {settings['lane_width']} x {settings['lane_height']}")

    # ------------------------------------------------------------------
    # Start: synthesized cells and macros, before scan, taps and repair
    # ------------------------------------------------------------------
    synthesized = netlist_masters(args.netlist, masters)
    if not synthesized:
        failures.append(f"{args.netlist}: no cells of the LEF files")
    macro_counts = Counter({m: n for m, n in synthesized.items() if masters[m]["class"].startswith("BLOCK")})
    cell_counts = synthesized - macro_counts
    start = 100.0 * area_of(synthesized, masters) / core
    target = float(settings["target_utilization"])
    lines.append(f"start {start:.1f}% from {sum(cell_counts.values())} synthesized cells "
                 f"({area_of(cell_counts, masters):.1f} um2) and {sum(macro_counts.values())} macros "
                 f"({area_of(macro_counts, masters):.1f} um2), target {target:.0f}%")
    key = "bex_lane/start_utilization"
    try:
        listed = read_pending(args.pending).get(key)
    except OSError as error:
        failures.append(f"no pending list ({error})")
        listed = None
    figure = re.match(r"([\d.]+)%", listed) if listed else None
    if listed is not None and not figure:
        failures.append(f"{key} in {args.pending} gives no figure at the start of its reason")
    elif round(start) == round(target):
        if listed is not None:
            failures.append(f"{key} is listed but the start utilization {start:.1f}% meets {target:.0f}%: remove the row")
    elif listed is not None and round(start, 1) <= float(figure.group(1)):
        lines.append(f"LISTED MISS start utilization {start:.1f}% is not {target:.0f}%, listed at {figure.group(1)}%")
    else:
        failures.append(f"start utilization {start:.1f}% is not {target:.0f}%")

    # ------------------------------------------------------------------
    # Final: cells, taps and macros over the core, fill and decap aside
    # ------------------------------------------------------------------
    final, unknown = Counter(), set()
    for name, master, *_ in layout["components"]:
        kind = cell_kind(master, masters)
        if kind is None:
            unknown.add(master)
        elif kind != "fill":
            final[kind] += masters[master]["size"][0] * masters[master]["size"][1]
    if unknown:
        failures.append(f"masters not in the LEF files, first {sorted(unknown)[0]}")
    used = 100.0 * sum(final.values()) / core
    limit = float(settings["max_utilization"])
    lines.append(f"final {used:.1f}%: cells {final['logic']:.1f} um2, taps {final['tap']:.1f} um2, "
                 f"macros {final['block']:.1f} um2, limit {limit:.0f}%")
    if used > limit:
        failures.append(f"final utilization {used:.1f}% over {limit:.0f}%")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("utilization check " + ("FAILED" if failures else "passed"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
