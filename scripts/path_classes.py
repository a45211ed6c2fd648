#!/usr/bin/env python3
# ----------------------------------------------------------------------
# path_classes.py           Sign-off endpoints by design unit
# ----------------------------------------------------------------------
"""Failing endpoints and worst slack of each design unit.

Reads the per-endpoint rows of sign-off's timing check (timing/MODE/
CORNER/sta.tsv of a sign-off run) and sorts each endpoint into a unit
class by its endpoint and startpoint names. Prints, for each mode and
corner, the count of endpoints below zero and the worst slack of each
class, with its endpoint and startpoint. An endpoint that no class
takes, a missing file or an unread row fails the script.
"""

import argparse
import os
import re
import sys

HEAP = r"u_sorter\.g_heap\[\d\]\.g_present\.u_heap\."

# First match wins; each entry: class, endpoint pattern, startpoint pattern
CLASSES = [
    ("lockup latches",        None, None),
    ("lockup latches",        r"u_lockup\.|^scan_lockup_", None),
    ("clock gate enables",    r"/(ENA|SE)$", None),
    ("output ports",          None, None),
    ("BIST collars",          r"u_collar\.|bist_fail", None),
    ("BIST collars",          None, r"u_collar\."),
    ("BIST controller",       r"u_mbist_ctrl\.", None),
    ("heap macro levels",     HEAP + r"g_macro_level\[\d\]\.g_side\[\d\]\.u_sram\.g_\w+\.u_macro/", None),
    ("heap macro levels",     None, HEAP + r"g_macro_level\[\d\]\.g_side\[\d\]\.u_sram\.g_\w+\.u_macro/"),
    ("heap macro levels",     HEAP + r"g_macro_level\[", None),
    ("heap payload",          HEAP + r"g_payload", None),
    ("heap payload",          None, HEAP + r"g_payload"),
    ("heap flop levels",      HEAP, None),
    ("sorter control",        r"u_sorter\.", None),
    ("definition cache",      r"u_def_cache\.", None),
    ("stepper",               r"u_stepper\.", None),
    ("orientation",           r"u_orient\.|u_turned_buffer\.", None),
    ("strip cutter",          r"u_strip_cut\.", None),
    ("lane ports",            r"u_(ref|xin|xout|trap)_port\.|u_ref_near\.", None),
    ("dealer",                r"u_dealer\.", None),
    ("input buffer",          r"u_in_buffer\.", None),
    ("crossbar",              r"u_crossbar\.", None),
    ("output stage",          r"u_out_stage\.", None),
    ("AHB-Lite registers",    r"u_ahb_regs\.|u_status_snap\.", None),
    ("TAP",                   r"u_tap\.", None),
    ("resets and syncs",      None, r"^(rst_core_n|rst_fabric_n|trst_n)$"),
    ("resets and syncs",      r"u_(core|fabric)_reset\.|u_bist_mode_sync\.|_sync\.", None),
    ("lane boundary",         r"^u_lane\d/", None),
    ("top ports",             r"^(in_ready|out\d_\w+|ahb_\w+|irq|tdo|scan_out\[\d+\])$", None),
    ("top BIST and control",  r"^(buffer_bist_|lane_cmd|lane_done|lanes_ready|rst_|core_|bist_)", None),
    ("lane internals",        r"^u_lane\d\.", None),
    ("lane BIST and status",  r"^(bist_|stat_)", None),
    ("lane control",          r"^(accept|drain|lane_rst_n|xin_open_band)", None),
]


def die(msg):
    print(f"path_classes: {msg}", file=sys.stderr)
    sys.exit(1)


def classify(kind, end, start, extra):
    words = kind.split()
    if "latch" in words:
        return "lockup latches"
    if "output" in words:
        return "output ports"
    for name, end_pattern, start_pattern in extra + CLASSES:
        if end_pattern is None and start_pattern is None:
            continue
        if end_pattern is not None and not re.search(end_pattern, end):
            continue
        if start_pattern is not None and not re.search(start_pattern, start):
            continue
        return name
    return None


def read(path, extra):
    rows = []
    with open(path) as fh:
        for line in fh:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                die(f"{path}: unread slack row: {line[:100]}")
            try:
                value = float(fields[4]) * 1000.0
            except ValueError:
                die(f"{path}: unread slack value: {line[:100]}")
            name = classify(fields[2], fields[5], fields[6], extra)
            if name in ("heap macro levels", "heap flop levels"):
                level = re.search(r"g_(macro|flop)_level\[(\d)\]", fields[5])
                if level:
                    name = f"heap level {level.group(2)}"
            if name is None:
                die(f"{path}: no class for endpoint {fields[5]} from {fields[6]}")
            rows.append((fields[1], name, value, fields[5], fields[6]))
    if not rows:
        die(f"{path}: no slack rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--modes", nargs="+", default=["func", "bist"])
    parser.add_argument("--corners", nargs="+", default=["SS"])
    parser.add_argument("--side", choices=["max", "min"], default="max")
    parser.add_argument("--shift-ps", type=float, default=0.0,
                        help="added to every slack, as a shorter period would take it off")
    parser.add_argument("--worst", type=int, default=0, help="also list the N worst endpoints")
    args = parser.parse_args()

    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(args.run, "timing", mode, corner, "sta.tsv")
            if not os.path.isfile(path):
                die(f"missing {path}")
            rows = [r for r in read(path, []) if r[0] == args.side]
            if not rows:
                die(f"{path}: no {args.side} rows")
            classes = {}
            for side, name, value, end, start in rows:
                value += args.shift_ps
                entry = classes.setdefault(name, [0, 0, None])
                entry[0] += 1
                entry[1] += value < 0.0
                if entry[2] is None or value < entry[2][0]:
                    entry[2] = (value, end, start)
            print(f"{mode} {corner} {'setup' if args.side == 'max' else 'hold'}: "
                  f"{sum(e[1] for e in classes.values())} of {len(rows)} endpoints below zero")
            print(f"  {'class':22} {'endpoints':>9} {'below 0':>8} {'worst ps':>9}  worst endpoint <- startpoint")
            for name, (count, failing, worst) in sorted(classes.items(), key=lambda item: item[1][2][0]):
                print(f"  {name:22} {count:9d} {failing:8d} {worst[0]:9.1f}  {worst[1]} <- {worst[2]}")
            if args.worst:
                for side, name, value, end, start in sorted(rows, key=lambda r: r[2])[:args.worst]:
                    print(f"    {value + args.shift_ps:8.1f}  {name:20} {end} <- {start}")


if __name__ == "__main__":
    main()
