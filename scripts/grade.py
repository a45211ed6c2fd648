#!/usr/bin/env python3
# ----------------------------------------------------------------------
# grade.py                  Core clock grade in constraints and designs
# ----------------------------------------------------------------------
"""Writes or checks the core clock grade of constraints/grade.json.

The grade sets clk_core's period in both SDCs (sign-off modes, and the
flow's own target) and clk_core's period_ns and target_ns in both design
descriptions. --check fails on any file that disagrees or can't be read.
"""

import argparse
import json
import re
import sys
from pathlib import Path

GRADE = Path("constraints/grade.json")
SDCS = [Path("constraints/bex_lane.sdc"), Path("constraints/bex_top.sdc")]
DESIGNS = [Path("design.json"), Path("designs/bex_lane.json")]

SDC_LINES = {
    "core_grade_period": "core_period_ps",
    "core_flow_period": "flow_period_ps",
}
CLOCK_LINE = re.compile(r'(\{"port":\s*"clk_core",\s*"period_ns":\s*)([0-9.]+)(,\s*"target_ns":\s*)([0-9.]+)(\})')


def load_grade(path):
    grade = json.loads(path.read_text())
    for key in ("core_period_ps", "flow_period_ps"):
        value = grade.get(key)
        if not isinstance(value, (int, float)) or value <= 0:
            sys.exit(f"grade: {path} has no positive {key}")
    return grade


def sdc_value(text, name, path):
    found = re.findall(rf"^set {name}\s+([0-9.]+)\s*$", text, re.M)
    if len(found) != 1:
        sys.exit(f"grade: {path} sets {name} {len(found)} times, not once")
    return float(found[0])


def design_clock(text, path):
    found = CLOCK_LINE.findall(text)
    if len(found) != 1:
        sys.exit(f"grade: {path} has {len(found)} clk_core entries, not one")
    clocks = [c for c in json.loads(text)["clocks"] if c["port"] == "clk_core"]
    if len(clocks) != 1:
        sys.exit(f"grade: {path} does not parse to one clk_core")
    return clocks[0]["period_ns"], clocks[0]["target_ns"]


def ns(ps):
    return round(ps / 1000.0, 6)


def write(root, grade):
    for path in SDCS:
        text = (root / path).read_text()
        for name, key in SDC_LINES.items():
            sdc_value(text, name, path)
            text = re.sub(rf"^(set {name}\s+)[0-9.]+\s*$",
                          lambda m: f"{m.group(1)}{float(grade[key]):.1f}", text, flags=re.M)
        (root / path).write_text(text)
    for path in DESIGNS:
        text = (root / path).read_text()
        design_clock(text, path)
        value = f"{ns(grade['core_period_ps']):g}"
        text = CLOCK_LINE.sub(lambda m: f"{m.group(1)}{value}{m.group(3)}{value}{m.group(5)}", text)
        (root / path).write_text(text)


def check(root, grade):
    misses = []
    for path in SDCS:
        text = (root / path).read_text()
        for name, key in SDC_LINES.items():
            value = sdc_value(text, name, path)
            if value != float(grade[key]):
                misses.append(f"{path}: {name} {value:g} ps, grade {grade[key]:g} ps")
    for path in DESIGNS:
        period, target = design_clock((root / path).read_text(), path)
        for label, value in (("period_ns", period), ("target_ns", target)):
            if abs(value - ns(grade["core_period_ps"])) > 1e-9:
                misses.append(f"{path}: clk_core {label} {value:g}, grade {ns(grade['core_period_ps']):g}")
    for line in misses:
        print(f"grade: {line}")
    files = len(SDCS) + len(DESIGNS)
    if misses:
        print(f"GRADE FAIL: {len(misses)} disagreements in {files} files")
        return 1
    print(f"GRADE PASS: {files} files follow clk_core {grade['core_period_ps']:g} ps "
          f"(flow {grade['flow_period_ps']:g} ps)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--root", default=".", help="project copy to read or write")
    args = parser.parse_args()
    root = Path(args.root)
    grade = load_grade(root / GRADE)
    if args.action == "write":
        write(root, grade)
        return check(root, grade)
    return check(root, grade)


if __name__ == "__main__":
    sys.exit(main())
