#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_ir_sum.py           Summed static drop of the lane and the top
# ----------------------------------------------------------------------
"""Adds the static drop of every level, scaled to the workload's power, for each rail."""

import argparse
import json
import os
import re
import sys

RAIL_LIMIT_PCT = 3.0
WORKLOAD_FACTOR = 1.25
LARGE_MACRO_WORDS = 256
LARGE_MACRO_MW = 1.5
SMALL_MACRO_MW = 0.6
RAILS = ("VDD", "VSS")


def read_report(folder):
    with open(os.path.join(folder, "report.json")) as handle:
        return json.load(handle)


def rail_drops(report):
    check = report.get("checks", {}).get("ir", {})
    drops = {}
    for item in check.get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*(-?[\d.]+)\s*%", item.get("text", ""))
        if found and value:
            drops[found.group(1)] = float(value.group(1))
    return drops


def solved_power_mw(folder, rail):
    with open(os.path.join(folder, "ir", f"{rail}.log")) as handle:
        found = re.search(r"Total power\s*:\s*(\S+)\s*W", handle.read())
    return 1000.0 * float(found.group(1)) if found else None


def instance_power(folder):
    """Dynamic and leakage power of the standard cells, and each other instance's cell, in mW."""
    dynamic, leakage, others = 0.0, 0.0, []
    with open(os.path.join(folder, "power", "instances.tsv")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        column = {name: index for index, name in enumerate(header)}
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            cell = fields[column["cell"]]
            if "_ASAP7_75t_" in cell:
                dynamic += 1000.0 * (float(fields[column["internal_w"]]) + float(fields[column["switching_w"]]))
                leakage += 1000.0 * float(fields[column["leakage_w"]])
            else:
                others.append(cell)
    return dynamic, leakage, others


def steady_window_ns(folder):
    """Shortest steady stretch of the workload run over its strips, from the bench's own log."""
    with open(os.path.join(folder, "activity", "run.log")) as handle:
        text = handle.read()
    period = re.search(r"core period ([\d.]+) ns", text)
    strips = re.findall(r"strip \d+: ([\d.]+) cycles per trapezoid over (\d+) steady records", text)
    if not period or not strips:
        return None
    return min(float(cycles) * int(records) for cycles, records in strips) * float(period.group(1))


def macro_mw(cell, blocks):
    if cell in blocks:
        return blocks[cell]
    found = re.search(r"_(\d+)x(\d+)$", cell)
    if not found:
        return None
    words = int(found.group(1))
    if words == LARGE_MACRO_WORDS:
        return LARGE_MACRO_MW
    return SMALL_MACRO_MW if words < LARGE_MACRO_WORDS else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FOLDER",
                        help="sign-off output of a whole run of a level; hardened blocks first")
    parser.add_argument("--report")
    args = parser.parse_args()

    failures, lines = [], []
    limit = RAIL_LIMIT_PCT / WORKLOAD_FACTOR
    blocks, totals, read = {}, {rail: 0.0 for rail in RAILS}, []

    for item in args.level:
        name, folder = item.split("=", 1)
        try:
            report = read_report(folder)
        except (OSError, ValueError) as error:
            failures.append(f"{name}: no sign-off report ({error})")
            continue
        if report.get("name") != name and report.get("top") != name:
            failures.append(f"{name}: {folder} holds the report of {report.get('name')}")
            continue
        drops = rail_drops(report)
        figures = report.get("figures", {})
        missing = [rail for rail in RAILS if rail not in drops]
        if missing or "power_mw" not in figures or "workload_ns" not in figures:
            failures.append(f"{name}: the report has no IR drop of {' '.join(missing) or 'its rails'} "
                            f"or no power figures (ir check not run)")
            continue

        # Power that the drop was solved at
        power = figures["power_mw"]
        for rail in RAILS:
            try:
                solved = solved_power_mw(folder, rail)
            except OSError as error:
                failures.append(f"{name}: no IR log for {rail} ({error})")
                solved = None
            if solved is not None and abs(solved - power) > 0.01 * power:
                failures.append(f"{name}: {rail} was solved at {solved:.1f} mW, not the run's {power:.1f} mW")

        # Workload power as the requirements count it
        try:
            dynamic, leakage, others = instance_power(folder)
            steady = steady_window_ns(folder)
        except OSError as error:
            failures.append(f"{name}: power or activity output missing ({error})")
            continue
        if not steady:
            failures.append(f"{name}: the workload run's log gives no steady window")
            continue
        stretch = max(1.0, figures["workload_ns"] / steady)
        fixed, unknown = 0.0, set()
        for cell in others:
            share = macro_mw(cell, blocks)
            if share is None:
                unknown.add(cell)
            else:
                fixed += share
        if unknown:
            failures.append(f"{name}: no power rule for {', '.join(sorted(unknown))}")
        sustained = dynamic * stretch + leakage + fixed
        average = dynamic + leakage + fixed
        blocks[name] = sustained
        read.append(name)
        scale = sustained / power
        lines.append(f"{name}: sign-off power {power:.2f} mW over {figures['workload_ns']:.1f} ns "
                     f"(cells {dynamic + leakage:.2f} mW, macros and blocks {power - dynamic - leakage:.2f} mW)")
        lines.append(f"{name}: workload power {sustained:.2f} mW (cells {dynamic:.2f} mW dynamic x {stretch:.3f} "
                     f"+ {leakage:.2f} mW leakage, {len(others)} macros and blocks {fixed:.2f} mW), "
                     f"scale {scale:.4f}; whole-run average {average:.2f} mW, scale {average / power:.4f}")
        for rail in RAILS:
            scaled = drops[rail] * scale
            totals[rail] += scaled
            lines.append(f"{name}: {rail} {drops[rail]:.4f}% at sign-off power, {scaled:.4f}% at the workload's")

    levels = "levels" if len(read) == len(args.level) else "levels read (" + " ".join(read) + ")"
    for rail in RAILS:
        lines.append(f"sum of the {levels}, {rail} {totals[rail]:.4f}% at the workload's power (limit {limit:.2f}%), "
                     f"{totals[rail] * WORKLOAD_FACTOR:.4f}% at {WORKLOAD_FACTOR} times (limit {RAIL_LIMIT_PCT:.1f}%)")
        if totals[rail] > limit:
            failures.append(f"summed {rail} drop {totals[rail]:.4f}% over {limit:.2f}%")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("summed drop check " + ("FAILED" if failures else "passed"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
