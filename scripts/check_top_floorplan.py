#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_top_floorplan.py    Placed top against floorplan and scan targets
# ----------------------------------------------------------------------
"""Holds the placed bex_top and its flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import ALLOWED_ORIENT, LAYER_ORDER, box_of, read_config, read_def, read_lefs  # noqa: E402

LANES = 4
CHAINS_PER_LANE = 15
LENGTH_SPREAD = 0.02


def read_north_order(path):
    pins = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, x, layer = line.split()
        pins.append((name, float(x), layer))
    return pins


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith("chain"):
            found = re.match(r"chain\s+(\d+)\s+cells\s+(\d+)\s+top\s+(\d+)\s+lane\s+(\S+)\s+chain\s+(\d+)", line)
            if not found:
                raise SystemExit(f"check_top_floorplan.py: unreadable chain line: {line.strip()}")
            number, cells, top, lane, lane_chain = found.groups()
            chains.append({"number": int(number), "cells": int(cells), "top": int(top),
                           "lane": lane, "lane_chain": int(lane_chain), "entries": []})
        elif line.startswith("  ") and chains:
            words = line.split()
            chains[-1]["entries"].append((words[0], words[1], words[2] if len(words) > 2 else ""))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--north-pins", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the top's scan stitching")
    parser.add_argument("--report")
    args = parser.parse_args()

    settings = read_config(args.config)
    masters = read_lefs(args.lefs)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    failures, lines = [], []

    # ------------------------------------------------------------------
    # Outline and utilization
    # ------------------------------------------------------------------
    x0, y0, x1, y1 = (v / dbu for v in design["die"])
    width, height = x1 - x0, y1 - y0
    lines.append(f"outline {width:.3f} x {height:.3f} um ({width / height:.2f} to 1)")
    if abs(width - float(settings["die_width"])) > 0.001 or abs(height - float(settings["die_height"])) > 0.001:
        failures.append(f"outline {width} x {height} is not {settings['die_width']} x {settings['die_height']}")

    margin = float(settings["core_margin"])
    core_area = (width - 2 * margin) * (height - 2 * margin)
    macros, cells = {}, {}
    for name, component in design["components"].items():
        master = masters.get(component[0])
        if master is None:
            failures.append(f"{name}: master {component[0]} not in the LEF files")
            continue
        if master["class"].startswith("BLOCK"):
            macros[name] = component
        elif not master["class"].startswith("CORE SPACER"):
            cells[name] = component
    area = lambda group: sum(masters[c[0]]["size"][0] * masters[c[0]]["size"][1] for c in group.values())
    utilization = 100.0 * (area(macros) + area(cells)) / core_area
    limit = float(settings["max_utilization"])
    lines.append(f"utilization {utilization:.1f}% of {core_area:.0f} um2 (limit {limit:.0f}%), "
                 f"cells {area(cells):.0f} um2, macros {area(macros):.0f} um2")
    if utilization > limit:
        failures.append(f"utilization {utilization:.1f}% over {limit:.0f}%")

    # ------------------------------------------------------------------
    # Macros, lanes and channels
    # ------------------------------------------------------------------
    allowed = {ALLOWED_ORIENT[name] for name in settings["macro_orientations"].split()}
    lines.append(f"macros {len(macros)}")
    if len(macros) != int(settings["macro_count"]):
        failures.append(f"{len(macros)} macros, not {settings['macro_count']}")
    lanes = []
    for name, component in sorted(macros.items()):
        if component[3] not in allowed:
            failures.append(f"{name}: orientation {component[3]} is a quarter turn or not allowed")
        box = box_of(component, masters, dbu)
        if box[0] < x0 + margin - 0.001 or box[1] < y0 + margin - 0.001 or \
           box[2] > x1 - margin + 0.001 or box[3] > y1 - margin + 0.001:
            failures.append(f"{name}: outside the core")
        if component[0] == "bex_lane":
            lanes.append((box, name, component[3]))
    lanes.sort()
    if len(lanes) != LANES:
        failures.append(f"{len(lanes)} lanes, not {LANES}")
    for box, name, orient in lanes:
        if orient != "N":
            failures.append(f"{name}: lanes stand R0, not {orient}")
    widest = 0.0
    for (left, _, _), (right, name, _) in zip(lanes, lanes[1:]):
        channel = right[0] - left[2]
        widest = max(widest, channel)
        if channel > float(settings["max_channel"]) + 0.001:
            failures.append(f"channel west of {name} is {channel:.2f} um, over {settings['max_channel']}")
    if lanes:
        east = x1 - margin - lanes[-1][0][2]
        widest = max(widest, east)
        if east > float(settings["max_channel"]) + 0.001:
            failures.append(f"east channel is {east:.2f} um, over {settings['max_channel']}")
    lines.append(f"widest channel {widest:.2f} um (limit {settings['max_channel']})")

    # ------------------------------------------------------------------
    # Pin sides and the north pin order
    # ------------------------------------------------------------------
    north = settings["north_prefixes"].split()
    south = settings["south_prefixes"].split()
    top_layer = settings["max_routing_layer"]
    sides = {"north": [], "south": []}
    for name, pin in design["pins"].items():
        bare = name.replace("\\", "")
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != settings["supply_pin_layer"]:
                failures.append(f"supply pin {bare} on {pin['layer']}, not {settings['supply_pin_layer']}")
            continue
        if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top_layer):
            failures.append(f"pin {bare} on {pin['layer']}, above {top_layer}")
        if pin["at"] is None:
            failures.append(f"pin {bare} is not placed")
            continue
        x, y = (v / dbu for v in pin["at"])
        edge = "north" if abs(y - y1) < 1.0 else "south" if abs(y - y0) < 1.0 else "side"
        wanted = "north" if any(bare.startswith(p) for p in north) else \
                 "south" if any(bare.startswith(p) for p in south) else None
        if wanted is None:
            failures.append(f"pin {bare} has no edge in the settings")
        elif edge != wanted:
            failures.append(f"pin {bare} on the {edge} edge, not the {wanted}")
        else:
            sides[edge].append((x, bare, pin["layer"]))
    lines.append(f"signal pins north {len(sides['north'])}, south {len(sides['south'])}")

    order = read_north_order(args.north_pins)
    placed = sorted(sides["north"])
    if [name for _, name, _ in placed] != [name for name, _, _ in order]:
        failures.append("north pins are not in the order of the pin order file")
    misplaced = [name for (x, name, layer), (_, want_x, want_layer) in zip(placed, order)
                 if abs(x - want_x) > 0.001 or layer != want_layer]
    if misplaced:
        failures.append(f"{len(misplaced)} north pins off their place or layer, first {misplaced[0]}")
    lines.append(f"north pin order {len(order)} pins, {len(misplaced)} off their place")

    # ------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------
    if top_layer != "M7":
        failures.append(f"signals route to {top_layer}, not M7")
    if LAYER_ORDER.index(settings["supply_pin_layer"]) < LAYER_ORDER.index(top_layer):
        failures.append("supply pins below the signal layers")
    for layer in design["route_layers"]:
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer):
            failures.append(f"signal wires on {layer}, above {top_layer}")
    lines.append(f"signal layers up to {top_layer}, supply layers {' '.join(sorted(design['special_layers']))}")

    # ------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------
    chains = read_chains(args.chains)
    if len(chains) != int(settings["scan_chains"]):
        failures.append(f"{len(chains)} scan chains, not {settings['scan_chains']}")
    lengths = [chain["cells"] for chain in chains] or [0]
    spread = max(lengths) - min(lengths)
    lines.append(f"scan chains {len(chains)}, {min(lengths)} to {max(lengths)} cells "
                 f"({100.0 * spread / max(1, max(lengths)):.2f}% of the longest)")
    if spread > LENGTH_SPREAD * max(lengths):
        failures.append(f"chain lengths spread {spread} cells, over 2% of {max(lengths)}")

    max_hop = float(settings["scan_max_hop"])
    worst, worst_at, latches, stitched = 0.0, "", 0, set()
    for chain in chains:
        number = chain["number"]
        lane, position = f"u_lane{number // CHAINS_PER_LANE}", number % CHAINS_PER_LANE
        entries = chain["entries"]
        names = [entry[0] for entry in entries]
        lane_in, lane_out = f"{lane}/scan_in[{position}]", f"{lane}/scan_out[{position}]"
        if entries[0][0] != f"scan_in[{number}]" or entries[-1][0] != f"scan_out[{number}]":
            failures.append(f"chain {number}: does not run from scan_in[{number}] to scan_out[{number}]")
        if lane_in not in names or lane_out not in names:
            failures.append(f"chain {number}: does not pass {lane} chain {position}")
            continue
        into, out = names.index(lane_in), names.index(lane_out)
        if out != into + 1:
            failures.append(f"chain {number}: enters and leaves the lane apart")
        if into > 1 and entries[into - 1][1] != "latch":
            failures.append(f"chain {number}: no lockup latch before {lane_in}")
        if out + 1 < len(entries) - 1 and entries[out + 1][1] != "latch":
            failures.append(f"chain {number}: no lockup latch after {lane_out}")
        # The lockup latches of a lane crossing stand at the lane's pins
        # and count with the port: hops to and from them are port hops.
        at_port = {into - 1, out + 1}
        count = 0
        previous, previous_clock = None, ""
        for index, (name, kind, clock) in enumerate(entries):
            if kind in ("port", "lane"):
                previous, previous_clock = None, ""
                continue
            component = design["components"].get(name)
            if component is None:
                failures.append(f"chain {number}: {name} not placed")
                continue
            master = component[0]
            if kind == "flop":
                count += 1
                stitched.add(name)
                if not master.startswith("SDFH"):
                    failures.append(f"chain {number}: {name} is a {master}, not a scan flop")
                if name.startswith("u_tap."):
                    failures.append(f"chain {number}: TAP register {name} in a chain")
                if previous_clock and clock != previous_clock:
                    failures.append(f"chain {number}: {name} changes clock without a lockup latch")
                previous_clock = clock
            else:
                latches += 1
                if not master.startswith("DLLx"):
                    failures.append(f"chain {number}: lockup {name} is a {master}")
                previous_clock = ""
            box = box_of(component, masters, dbu)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if index in at_port and kind == "latch":
                previous = None
                continue
            if previous is not None:
                hop = abs(centre[0] - previous[0]) + abs(centre[1] - previous[1])
                if hop > worst:
                    worst, worst_at = hop, f"chain {number} at {name}"
                if hop > max_hop:
                    failures.append(f"chain {number}: hop of {hop:.1f} um to {name}")
            previous = centre
        if count != chain["top"]:
            failures.append(f"chain {number}: {count} top flops listed, header says {chain['top']}")
    scan_cells = {name for name, component in cells.items() if component[0].startswith("SDFH")}
    missing = scan_cells - stitched
    if missing:
        failures.append(f"{len(missing)} scan flops in no chain, first {sorted(missing)[0]}")
    lines.append(f"scan flops {len(scan_cells)}, lockup latches {latches}")
    lines.append(f"longest hop between scan cells {worst:.1f} um, {worst_at} (limit {max_hop:.0f}, "
                 f"hops at partition ports aside)")

    lines += [f"FAIL {failure}" for failure in failures[:40]]
    if len(failures) > 40:
        lines.append(f"FAIL and {len(failures) - 40} more")
    lines.append("floorplan check " + ("FAILED" if failures else "passed"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        open(args.report, "w").write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
