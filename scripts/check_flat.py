#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_flat.py             Flat timing results against zero slack
# ----------------------------------------------------------------------
"""Reads the flat timing summaries of every mode and corner and fails on
negative slack, on unannotated wires and on any run that is missing or
cannot be read. A negative slack named in the misses file, by corner,
mode and figure, is reported as a listed miss; a line there that no
longer fails is a fault, so that the list stays true. Scan enable must
have timed paths from its pin in shift and capture, and none elsewhere."""

import argparse
import re
import sys
from pathlib import Path

FIGURES = ["setup_wns", "setup_tns", "hold_wns", "hold_tns", "data_setup", "data_hold", "chain_setup", "chain_hold"]
COUNTS = ["lanes", "instances", "unannotated"]
SCAN_EN = ["scan_en_setup", "scan_en_hold"]
SCAN_MODES = ("shift", "capture")


def read_summary(path):
    values = {}
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if len(words) == 2:
            values.setdefault(words[0], words[1].strip())
    return values


def read_resources(path):
    if not path.exists():
        return None, None
    text = path.read_text()
    seconds = None
    memory = None
    found = re.search(r"Elapsed \(wall clock\) time.*?:\s*(?:(\d+):)?(\d+):([\d.]+)\s*$", text, re.M)
    if found:
        hours = int(found.group(1) or 0)
        seconds = hours * 3600 + int(found.group(2)) * 60 + float(found.group(3))
    found = re.search(r"Maximum resident set size \(kbytes\):\s*(\d+)", text)
    if found:
        memory = int(found.group(1)) / 1024 / 1024
    return seconds, memory


def read_misses(path):
    """{(corner, mode, figure): (worst, reason)} from lines
    'CORNER MODE FIGURE WORST reason'; a slack below WORST is not covered."""
    misses = {}
    if path is None:
        return misses
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split(None, 4)
        try:
            worst = float(words[3])
        except (IndexError, ValueError):
            worst = None
        if len(words) < 5 or words[2] not in ("setup_wns", "hold_wns") or worst is None:
            raise SystemExit(f"{path}:{number}: expected 'CORNER MODE setup_wns|hold_wns WORST reason'")
        misses[(words[0], words[1], words[2])] = (worst, words[4])
    return misses


def check_run(folder, mode, corner, lanes, misses, listed):
    """Returns the run's figures and the list of its faults."""
    summary = folder / "summary.txt"
    if not summary.exists():
        return None, [f"{corner} {mode}: no summary ({summary})"]
    values = read_summary(summary)
    faults = []
    if values.get("mode") != mode or values.get("corner") != corner:
        faults.append(f"{corner} {mode}: summary is for {values.get('corner')} {values.get('mode')}")
    figures = {}
    for key in FIGURES + COUNTS:
        try:
            figures[key] = float(values[key])
        except (KeyError, ValueError):
            faults.append(f"{corner} {mode}: {key} missing or unreadable")
    for key in SCAN_EN:
        value = values.get(key)
        if mode in SCAN_MODES:
            try:
                figures[key] = float(value)
            except (TypeError, ValueError):
                faults.append(f"{corner} {mode}: {key} is {value}, where scan enable must be timed from its pin")
        elif value != "none":
            faults.append(f"{corner} {mode}: {key} is {value}, where scan enable must be held")
        else:
            figures[key] = None
    if faults:
        return None, faults
    if figures["lanes"] != lanes:
        faults.append(f"{corner} {mode}: {figures['lanes']:.0f} lanes linked, {lanes} expected")
    if figures["unannotated"] > 0:
        faults.append(f"{corner} {mode}: {figures['unannotated']:.0f} loaded nets without parasitics")
    for key in ["setup_wns", "hold_wns"]:
        if figures[key] < 0:
            worst, reason = misses.pop((corner, mode, key), (None, None))
            if worst is not None and figures[key] >= worst:
                listed.append(f"{corner} {mode}: {key} {figures[key]:.1f} ps, listed down to {worst:.1f} ps ({reason})")
            elif worst is not None:
                faults.append(f"{corner} {mode}: {key} {figures[key]:.1f} ps, worse than the {worst:.1f} ps listed")
            else:
                faults.append(f"{corner} {mode}: {key} {figures[key]:.1f} ps")
    figures["seconds"], figures["memory"] = read_resources(folder / "resources.txt")
    return figures, faults


def cell(value, form):
    return "n/a" if value is None else format(value, form)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "bist"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--table", type=Path)
    parser.add_argument("--misses", type=Path, help="listed misses, one 'CORNER MODE FIGURE reason' a line")
    options = parser.parse_args()
    misses = read_misses(options.misses)
    listed = []

    rows = []
    faults = []
    header = f"{'mode':<8} {'corner':<6} {'setup':>8} {'TNS':>9} {'hold':>7} {'TNS':>7} " \
             f"{'d-setup':>8} {'d-hold':>7} {'c-setup':>8} {'c-hold':>7} {'se-setup':>8} {'se-hold':>7} " \
             f"{'time s':>7} {'mem GB':>7}"
    rows.append(header)
    rows.append("-" * len(header))
    for mode in options.modes:
        for corner in options.corners:
            figures, run_faults = check_run(options.reports / corner / mode, mode, corner, options.lanes,
                                            misses, listed)
            faults += run_faults
            if figures is None:
                rows.append(f"{mode:<8} {corner:<6} {'not read':>8}")
                continue
            rows.append(f"{mode:<8} {corner:<6} {figures['setup_wns']:>8.1f} {figures['setup_tns']:>9.1f} "
                        f"{figures['hold_wns']:>7.1f} {figures['hold_tns']:>7.1f} "
                        f"{figures['data_setup']:>8.1f} {figures['data_hold']:>7.1f} "
                        f"{figures['chain_setup']:>8.1f} {figures['chain_hold']:>7.1f} "
                        f"{cell(figures['scan_en_setup'], '8.1f'):>8} {cell(figures['scan_en_hold'], '7.1f'):>7} "
                        f"{cell(figures['seconds'], '7.0f'):>7} {cell(figures['memory'], '7.2f'):>7}")

    for (corner, mode, key) in misses:
        if mode in options.modes and corner in options.corners:
            faults.append(f"{corner} {mode}: {key} is listed as a miss but does not fail: remove the line")

    text = "\n".join(rows) + "\n"
    text += "\n".join(f"LISTED MISS {miss}" for miss in listed) + ("\n" if listed else "")
    text += "\n".join(f"FAIL {fault}" for fault in faults) + ("\n" if faults else "")
    verdict = "FAIL" if faults else "PASS"
    if listed and not faults:
        verdict += f", {len(listed)} listed miss" + ("es" if len(listed) > 1 else "")
    text += "flat timing: " + verdict + "\n"
    sys.stdout.write(text)
    if options.table:
        options.table.write_text(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
