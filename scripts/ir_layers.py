#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_layers.py              Static drop of a sign-off run by layer
# ----------------------------------------------------------------------
"""Rebuild a sign-off run's static drop and split it by metal layer.

The grid of one supply net is written as a resistor netlist from the
layout, resistances and feed points of the run. Each instance draws its
power from that run at the node where the run reports its voltage. The
solved worst drop must match the run's own figure, and the path of the
largest current from the worst node back to a feed point gives the drop
on each layer along the way.
"""

import argparse
import collections
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

import bump_sources

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.linalg as linalg

NODE = re.compile(r"^(ITermNode|Node)_([A-Za-z0-9]+)_(-?\d+)_(-?\d+)$")


def fail(message):
    sys.exit(f"ir_layers.py: {message}")


def tcl_value(text, name):
    match = re.search(rf"^set ::so::{name} (.*)$", text, re.M)
    if not match:
        fail(f"the run's script sets no {name}")
    return match.group(1)


def tcl_pairs(value):
    words = re.findall(r'"([^"]*)"', value)
    if len(words) % 2:
        fail("an odd list of names and values")
    return dict(zip(words[0::2], words[1::2]))


def read_run(run, net):
    script = (run / "ir" / f"{net}.tcl").read_text()
    volts = float(tcl_value(script, "volts").strip('"'))
    # Names compared without escapes, which the script and the reports
    # write differently
    watts = {name.replace("\\", ""): float(value) for name, value in tcl_pairs(tcl_value(script, "watts")).items()}
    ohms = tcl_pairs(tcl_value(script, "ohms"))
    sources = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                         tcl_value(script, "sources"))
    layout = tcl_value(script, "odb").strip('"')
    if not sources:
        fail(f"no feed points in {net}.tcl")
    log = (run / "ir" / f"{net}.log").read_text()
    worst = re.search(r"Worstcase IR drop: ([\d.eE+-]+) V", log)
    resistors = re.search(r"Number of resistors: (\d+)", log)
    if not worst or not resistors:
        fail(f"{net}.log has no worst drop or resistor count")
    return volts, watts, ohms, sources, layout, float(worst.group(1)), int(resistors.group(1))


def write_netlist(work, net, volts, ohms, sources, layout, timer):
    work.mkdir(parents=True, exist_ok=True)
    (work / f"{net}.ohms").write_text("".join(f"{layer} {value}\n" for layer, value in ohms.items()))
    (work / f"{net}.sources").write_text("".join(" ".join(source) + "\n" for source in sources))
    spice = work / f"{net}.sp"
    environment = dict(os.environ, IR_LAYOUT=layout, IR_NET=net, IR_VOLTS=str(volts),
                       IR_OHMS=str(work / f"{net}.ohms"), IR_SOURCES=str(work / f"{net}.sources"),
                       IR_SPICE=str(spice))
    command = timer.split() + ["-no_splash", "-no_init", "-threads", "1", "-exit", "flow/common/ir_grid.tcl"]
    with open(work / f"{net}.grid.log", "w") as log:
        subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, check=True)
    return spice


def read_netlist(spice):
    index = {}
    first, second, conductance = [], [], []
    grid = 0
    for line in open(spice):
        if not line.startswith("R"):
            continue
        words = line.split()
        if "ITermNode" not in line:
            grid += 1
        for name in words[1:3]:
            index.setdefault(name, len(index))
        first.append(index[words[1]])
        second.append(index[words[2]])
        conductance.append(1.0 / max(float(words[3][2:]), 1e-9))
    return index, np.array(first), np.array(second), np.array(conductance), grid


def solve(run, net, volts, watts, sources, index, first, second, conductance):
    count = len(index)
    current = np.zeros(count)
    drawn = 0.0
    missing = []
    for row in csv.DictReader(open(run / "ir" / f"{net}.voltage.csv")):
        power = watts.get(row["Instance"].replace("\\", ""), 0.0)
        if power == 0.0:
            continue
        x = round(float(row["X location"]) * 1000)
        y = round(float(row["Y location"]) * 1000)
        node = index.get(f"ITermNode_{row['Layer']}_{x}_{y}")
        if node is None:
            missing.append(row["Instance"])
            continue
        current[node] += power / volts
        drawn += power
    if missing:
        fail(f"{len(missing)} loaded instances have no node, such as {missing[0]}")
    if drawn < 0.999 * sum(watts.values()):
        fail(f"the loads draw {drawn * 1e3:.1f} mW of the run's {sum(watts.values()) * 1e3:.1f} mW")

    feeds = np.zeros(count, bool)
    boxes = collections.defaultdict(list)
    for layer, x0, y0, x1, y1 in sources:
        boxes[layer].append((int(x0), int(y0), int(x1), int(y1)))
    for name, node in index.items():
        match = NODE.match(name)
        if match and match.group(1) == "Node":
            x, y = int(match.group(3)), int(match.group(4))
            if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes.get(match.group(2), ())):
                feeds[node] = True
    if not feeds.any():
        fail("no grid node lies on a feed point")

    rows = np.concatenate([first, second, first, second])
    columns = np.concatenate([first, second, second, first])
    values = np.concatenate([conductance, conductance, -conductance, -conductance])
    matrix = sparse.coo_matrix((values, (rows, columns)), shape=(count, count)).tocsr()
    free = ~feeds
    supply = volts if net != "VSS" else 0.0
    sign = 1.0 if net != "VSS" else -1.0
    voltage = np.full(count, supply)
    right = -sign * current[free] - matrix[free][:, feeds] @ np.full(feeds.sum(), supply)
    voltage[free] = linalg.spsolve(matrix[free][:, free].tocsc(), right)
    return sign * (supply - voltage), feeds, drawn


def layer_of(name):
    match = NODE.match(name)
    if not match:
        return "?"
    return "cell" if match.group(1) == "ITermNode" else match.group(2)


def walk(drop, feeds, index, first, second, conductance):
    names = {node: name for name, node in index.items()}
    neighbours = collections.defaultdict(list)
    for a, b, g in zip(first, second, conductance):
        neighbours[a].append((b, g))
        neighbours[b].append((a, g))
    node = int(np.argmax(drop))
    path = [node]
    seen = {node}
    while not feeds[node]:
        best, flow = None, 0.0
        for other, g in neighbours[node]:
            if other not in seen and g * (drop[node] - drop[other]) > flow:
                best, flow = other, g * (drop[node] - drop[other])
        if best is None:
            fail(f"the path from the worst node ends at {names[node]}, short of a feed point")
        node = best
        seen.add(node)
        path.append(node)

    # Drop on each layer and in each via step, in path order
    steps = []
    for here, there in zip(path, path[1:]):
        low, high = layer_of(names[here]), layer_of(names[there])
        part = "cell" if "cell" in (low, high) else (low if low == high else f"{low}-{high}")
        if steps and steps[-1][0] == part:
            steps[-1][1] += drop[here] - drop[there]
        else:
            steps.append([part, drop[here] - drop[there]])
    totals = collections.OrderedDict()
    for part, value in steps:
        totals[part] = totals.get(part, 0.0) + value
    return names[path[0]], names[path[-1]], totals


def shifted_sources(layout, net, shift, index):
    """Feed boxes of the net's bumps with the bump grid moved by shift (um).

    A point becomes a square of its strap's width, kept on the strap, and a
    box that covers no grid node is stretched along its strap to the
    nearest one, as the sign-off run places its feed points.
    """
    die, straps = bump_sources.read_def(layout)
    x0, y0 = bump_sources.GRID_ORIGIN
    bump_sources.GRID_ORIGIN = (x0 + shift[0], y0 + shift[1])
    points = bump_sources.feed_points(net, die, straps)
    bump_sources.GRID_ORIGIN = (x0, y0)
    units = 1000
    text = open(layout).read()
    widths = {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        if name == net:
            for width, x in re.findall(rf"(?:ROUTED|NEW) {bump_sources.LAYER} (\d+)[^(]*\( (-?\d+) ", body):
                widths[int(x)] = int(width)
    nodes = collections.defaultdict(list)
    for name in index:
        match = NODE.match(name)
        if match and match.group(1) == "Node" and match.group(2) == bump_sources.LAYER:
            nodes[int(match.group(3))].append(int(match.group(4)))
    boxes = []
    for x_um, y_um in points:
        x, y = round(x_um * units), round(y_um * units)
        half = widths.get(x, 0) // 2
        if not half:
            fail(f"no strap width at x {x}")
        box = [x - half, y - half, x + half, y + half]
        column = [node_y for node_x in range(x - half, x + half + 1) for node_y in nodes.get(node_x, ())]
        if column and not any(box[1] <= node_y <= box[3] for node_y in column):
            nearest = min(column, key=lambda node_y: abs(node_y - y))
            box[1], box[3] = min(box[1], nearest - 1), max(box[3], nearest + 1)
        boxes.append((bump_sources.LAYER, *map(str, box)))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", type=Path, required=True, help="sign-off run folder")
    parser.add_argument("--net", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--timer", default="openroad", help="the timer command that sign-off runs")
    parser.add_argument("--volts", type=float, help="supply to solve with, in place of the run's")
    parser.add_argument("--tolerance", type=float, default=0.03, help="relative, against the run's worst drop")
    parser.add_argument("--def", dest="layout_def", type=Path, help="routed DEF, for --shift")
    parser.add_argument("--shift", type=float, nargs=2, action="append", metavar=("DX", "DY"),
                        help="solve again with the net's bump grid moved by DX, DY um (repeatable)")
    options = parser.parse_args()

    volts, watts, ohms, sources, layout, worst, resistors = read_run(options.run, options.net)
    spice = write_netlist(options.work, options.net, volts, ohms, sources, layout, options.timer)
    index, first, second, conductance, grid = read_netlist(spice)
    # The run counts the grid's resistors, without the instances' own and
    # without one at each feed point
    if grid != resistors + len(sources):
        fail(f"the grid netlist holds {grid} grid resistors and the run {resistors} and {len(sources)} feeds")
    solve_volts = options.volts or volts
    drop, feeds, drawn = solve(options.run, options.net, solve_volts, watts, sources,
                               index, first, second, conductance)
    start, end, totals = walk(drop, feeds, index, first, second, conductance)

    peak = float(drop.max())
    lines = [f"{options.net}: {len(index)} nodes, {resistors} resistors, {drawn * 1e3:.1f} mW, "
             f"{feeds.sum()} feed nodes",
             f"worst drop {peak * 1e3:.2f} mV ({100 * peak / volts:.3f}%) at {start}; "
             f"the run gives {worst * 1e3:.2f} mV",
             f"path of largest current from there to the feed point {end}:",
             f"  {'part':<8} {'mV':>7} {'share':>6}"]
    for part, value in totals.items():
        lines.append(f"  {part:<8} {value * 1e3:7.2f} {100 * value / peak:5.1f}%")
    text = "\n".join(lines) + "\n"
    options.report.parent.mkdir(parents=True, exist_ok=True)
    options.report.write_text(text)
    print(text, end="")
    if abs(peak - worst) > options.tolerance * worst:
        fail(f"the solved worst drop {peak * 1e3:.2f} mV is not the run's {worst * 1e3:.2f} mV")

    # Bump plan study: the same grid and loads, other bump sites
    for shift in options.shift or ():
        if not options.layout_def:
            fail("--shift needs --def")
        moved = shifted_sources(options.layout_def, options.net, shift, index)
        drop, feeds, _ = solve(options.run, options.net, solve_volts, watts, moved,
                               index, first, second, conductance)
        start, _, totals = walk(drop, feeds, index, first, second, conductance)
        peak = float(drop.max())
        parts = " ".join(f"{part} {value * 1e3:.2f}" for part, value in totals.items())
        line = (f"shift {shift[0]:+.3f} {shift[1]:+.3f}: {len(moved)} feed boxes, worst drop "
                f"{peak * 1e3:.2f} mV ({100 * peak / volts:.3f}%) at {start}; {parts}\n")
        with open(options.report, "a") as handle:
            handle.write(line)
        print(line, end="", flush=True)


if __name__ == "__main__":
    main()
