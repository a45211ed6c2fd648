#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cgate_report.py           Judge the memory clock gate report
# ----------------------------------------------------------------------
"""Judge the memory clock gate report of one workload run."""

import argparse
import json
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\S+(?: \S+)*?)\s+(rclk|wclk|clk)" + r"\s+(\d+)" * 7 + r"$")
PROBES = re.compile(r"^probes (\w+)\s+(\d+) pins,\s+(\d+) expected$")
VERDICT = re.compile(r"^CGATE (PASS|FAIL): (\d+) clock pins of (\d+) macros over (\d+) cycles")
FIELDS = ("cycles", "settling", "accesses", "edges", "open", "shut", "unknown")
GATE_PINS = {"u_read_gate": "rclk", "u_write_gate": "wclk", "u_clock_gate": "clk"}
KINDS = ("fakeregfile_32x46", "fakeregfile_64x64", "fakeregfile_128x64", "fakeram_256x128", "fakeram7_256x256")
PIN_COUNT = 118
MACRO_COUNT = 70


def plain(path):
    """Instance path with the netlist's escapes taken out."""
    return path.replace("\\", "").replace(" ", "")


def kind(path):
    match = re.search(r"g_(32x46|64x64|128x64|256x128|256x256)\.u_macro$", plain(path))
    if not match:
        return None
    size = match.group(1)
    return {"256x128": "fakeram_256x128", "256x256": "fakeram7_256x256"}.get(size, f"fakeregfile_{size}")


def read_report(path):
    rows, probes, verdicts, unread = [], {}, [], []
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("macro "):
        unread.append(lines[0] if lines else "(empty report)")
    for line in lines[1:]:
        if match := ROW.match(line):
            row = dict(zip(FIELDS, (int(value) for value in match.groups()[2:])))
            row["path"] = plain(match.group(1))
            row["pin"] = match.group(2)
            rows.append(row)
        elif match := PROBES.match(line):
            probes[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif match := VERDICT.match(line):
            verdicts.append(match)
        else:
            unread.append(line)
    return rows, probes, verdicts, unread


def summary(rows):
    print(f"{'macro':20} {'macros':>6} {'pins':>5} {'accesses':>9} {'edges':>9} {'open':>6} {'shut':>6} {'unknown':>7}")
    for name in KINDS:
        group = [row for row in rows if kind(row["path"]) == name]
        macros = len({row["path"] for row in group})
        totals = [sum(row[field] for row in group) for field in ("accesses", "edges", "open", "shut", "unknown")]
        print(f"{name:20} {macros:6} {len(group):5} {totals[0]:9} {totals[1]:9} {totals[2]:6} {totals[3]:6} {totals[4]:7}")


def bench_verdict(log):
    lines = [line for line in Path(log).read_text().splitlines() if line.startswith("BENCH")]
    return lines[-1] if lines else "no BENCH line"


def forced_row(rows, gate):
    """The report row of the clock pin behind one gate (wrapper path and gate name)."""
    wrapper, _, name = plain(gate).rpartition(".")
    if name not in GATE_PINS:
        sys.exit(f"cgate_report: {gate} names no memory clock gate")
    found = [row for row in rows
             if row["pin"] == GATE_PINS[name] and re.fullmatch(re.escape(wrapper) + r"\.g_\w+\.u_macro",
                                                             row["path"].removeprefix("bex_tb.dut."))]
    if len(found) != 1:
        sys.exit(f"cgate_report: {len(found)} report rows for the gate {gate}")
    return found[0]


def judge(args):
    faults = []
    report = Path(args.report)
    if not report.is_file():
        sys.exit(f"cgate_report: no report {report}")
    rows, probes, verdicts, unread = read_report(report)
    faults += [f"unread line: {line[:100]}" for line in unread]
    summary(rows)

    # Probe count and cycle count
    if len(rows) != PIN_COUNT or len({row["path"] for row in rows}) != MACRO_COUNT:
        faults.append(f"{len(rows)} clock pins of {len({row['path'] for row in rows})} macros, "
                      f"not {PIN_COUNT} of {MACRO_COUNT}")
    if sorted(probes) != sorted(KINDS) or any(found != wanted for found, wanted in probes.values()):
        faults.append(f"probe counts {probes}")
    if any(kind(row["path"]) is None for row in rows):
        faults.append("a report row names no known macro")
    cycles = {row["cycles"] for row in rows}
    if len(cycles) != 1 or 0 in cycles:
        faults.append(f"cycle counts {sorted(cycles)[:4]}")
    if len(verdicts) != 1:
        faults.append(f"{len(verdicts)} verdict lines")

    # Expected mismatches
    forced = []
    if args.open:
        row = forced_row(rows, args.open)
        forced.append(row)
        if not (row["open"] == row["cycles"] - row["settling"] - row["accesses"] > 0 and row["shut"] == 0):
            faults.append(f"forced open {row['path']} {row['pin']}: open {row['open']}, shut {row['shut']}")
    if args.shut:
        row = forced_row(rows, args.shut)
        forced.append(row)
        if not (row["shut"] == row["accesses"] > 0 and row["open"] == 0 and row["edges"] == 0):
            faults.append(f"forced shut {row['path']} {row['pin']}: open {row['open']}, shut {row['shut']}")
    for row in rows:
        if any(row is other for other in forced):
            continue
        if row["open"] or row["shut"] or row["unknown"] or row["edges"] != row["accesses"]:
            faults.append(f"{row['path']} {row['pin']}: accesses {row['accesses']}, edges {row['edges']}, "
                          f"open {row['open']}, shut {row['shut']}, unknown {row['unknown']}")

    # Verdicts of the report and of the bench
    mismatches = sum(row["open"] + row["shut"] for row in rows)
    print(f"total: {len(rows)} clock pins, {sum(row['accesses'] for row in rows)} accesses, "
          f"{sum(row['edges'] for row in rows)} edges, {mismatches} mismatches")
    if verdicts:
        print(verdicts[-1].string)
        wanted = "FAIL" if forced else "PASS"
        if verdicts[-1].group(1) != wanted:
            faults.append(f"report verdict {verdicts[-1].group(1)}, expected {wanted}")
    bench = bench_verdict(args.log)
    print(f"bench: {bench}")
    if not forced and (bench != "BENCH PASS" or args.status != 0):
        faults.append(f"bench run: {bench}, simulator exit {args.status}")

    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"CGATE CHECK FAIL: {len(faults)} faults")
        return 1
    if forced:
        print("CGATE CHECK PASS: the forced gates fail the check at their own pins alone, as they must")
    else:
        print("CGATE CHECK PASS")
    return 0


def plusargs(args):
    """The workload run's plusargs and the core period, as the bench runs take them."""
    design = json.loads(Path(args.design).read_text())
    runs = [run for run in design["bench"]["plusargs"] if run.split()[0] == "+test=workload"]
    period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(runs) != 1 or len(period) != 1:
        sys.exit("cgate_report: no single workload run and core period in the design description")
    print(f"{runs[0]} +period_ns={period[0]}")
    return 0


def gates(args):
    """Macro definitions that name the forced gates' cells from the bench."""
    lines = []
    for define, gate in (("CGATE_OPEN_GATE", args.open), ("CGATE_SHUT_GATE", args.shut)):
        path = f"{gate}.u_icg"
        if args.netlist:
            # Within each netlist the hierarchy below its own top is one
            # escaped name, which ends at the blank that the use leaves
            lane, _, rest = path.partition(".")
            path = f"{lane}.\\{rest}" if re.fullmatch(r"u_lane\d+", lane) else f"\\{path}"
        lines.append(f"`define {define} bex_tb.dut.{path}\n")
    Path(args.out).write_text("".join(lines))
    return 0


def stuck(args):
    """A run with gates' SE held at 1: it must fail at those gates' pins alone."""
    faults = []
    report = Path(args.report)
    if not report.is_file():
        sys.exit(f"cgate_report: no report {report}")
    rows, probes, verdicts, unread = read_report(report)
    faults += [f"unread line: {line[:100]}" for line in unread]
    if len(rows) != PIN_COUNT:
        faults.append(f"{len(rows)} clock pins, not {PIN_COUNT}")
    log = Path(args.log).read_text()
    stuck_gates = re.findall(r"^CGATE MUTANT: SE stuck at 1 at bex_tb\.dut\.(\S+)\.u_icg$", log, re.M)
    if len(stuck_gates) != args.gates:
        faults.append(f"SE stuck at {len(stuck_gates)} gates, not {args.gates}")

    # Each stuck gate's pin open on every cycle without an access
    stuck_rows = [forced_row(rows, gate) for gate in stuck_gates]
    for row in stuck_rows:
        print(f"{row['path']} {row['pin']}: accesses {row['accesses']}, edges {row['edges']}, "
              f"open {row['open']}, shut {row['shut']}")
        if not (row["open"] == row["cycles"] - row["settling"] - row["accesses"] > 0 and row["shut"] == 0):
            faults.append(f"stuck {row['path']} {row['pin']}: open {row['open']}, shut {row['shut']}")
    for row in rows:
        if any(row is other for other in stuck_rows):
            continue
        if row["open"] or row["shut"] or row["unknown"] or row["edges"] != row["accesses"]:
            faults.append(f"{row['path']} {row['pin']}: accesses {row['accesses']}, edges {row['edges']}, "
                          f"open {row['open']}, shut {row['shut']}, unknown {row['unknown']}")
    if len(verdicts) != 1 or verdicts[-1].group(1) != "FAIL":
        faults.append("no single CGATE FAIL verdict in the report")
    print(f"bench: {bench_verdict(args.log)}")

    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"CGATE STUCK CHECK FAIL: {len(faults)} faults")
        return 1
    opened = sum(row["open"] for row in stuck_rows)
    print(f"CGATE STUCK CHECK PASS: the report fails at the {len(stuck_rows)} stuck gates' pins alone, "
          f"{opened} edges without an access")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    check = sub.add_parser("check")
    check.add_argument("report")
    check.add_argument("--log", required=True)
    check.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    check.add_argument("--open", help="gate whose latch input was forced high")
    check.add_argument("--shut", help="gate whose latch input was forced low")
    mutant = sub.add_parser("stuck")
    mutant.add_argument("report")
    mutant.add_argument("--log", required=True)
    mutant.add_argument("--gates", type=int, required=True, help="how many gates the run must name as stuck")
    runs = sub.add_parser("plusargs")
    runs.add_argument("design")
    force = sub.add_parser("gates")
    force.add_argument("out")
    force.add_argument("--open", required=True)
    force.add_argument("--shut", required=True)
    force.add_argument("--netlist", action="store_true", help="name the cells of the netlists")
    args = parser.parse_args()
    return {"check": judge, "plusargs": plusargs, "gates": gates, "stuck": stuck}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
