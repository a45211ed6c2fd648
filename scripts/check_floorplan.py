#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py        Placed block against floorplan and scan targets
# ----------------------------------------------------------------------
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

ALLOWED_ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_config(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "special_layers": set(), "route_layers": set()}
    text = open(path).read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    section = lambda name: re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    for entry in section("COMPONENTS").group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, _, x, y, orient = found.groups()
            design["components"][name] = (master, int(x), int(y), orient)
    for entry in section("PINS").group(1).split(";\n"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not found:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        design["pins"][found.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)), int(place.group(2))) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    special = section("SPECIALNETS")
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", special.group(1)))
    nets = section("NETS")
    if nets:
        design["route_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", nets.group(1)))
    return design


def box_of(component, masters, dbu):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--chains", help="chain report of the scan stitching")
    parser.add_argument("--report")
    args = parser.parse_args()

    settings = read_config(args.config)
    masters = read_lefs(args.lefs)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    failures = []
    lines = []

    # outline
    x0, y0, x1, y1 = (v / dbu for v in design["die"])
    width, height = x1 - x0, y1 - y0
    lines.append(f"outline {width:.3f} x {height:.3f} um")
    if abs(width - float(settings["lane_width"])) > 0.001 or abs(height - float(settings["lane_height"])) > 0.001:
        failures.append(f"outline {width} x {height} is not {settings['lane_width']} x {settings['lane_height']}")

    # utilization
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
    lines.append(f"utilization {utilization:.1f}% of {core_area:.0f} um2 (start target "
                 f"{settings['target_utilization']}%, limit {limit:.0f}%)")
    if utilization > limit:
        failures.append(f"utilization {utilization:.1f}% over {limit:.0f}%")

    # macros: count, orientation, keep-outs
    lines.append(f"macros {len(macros)}")
    if len(macros) != int(settings["macro_count"]):
        failures.append(f"{len(macros)} macros, not {settings['macro_count']}")
    allowed = {ALLOWED_ORIENT[name] for name in settings["macro_orientations"].split()}
    halo = float(settings["macro_halo"])
    keep_outs = []
    for name, component in macros.items():
        if component[3] not in allowed:
            failures.append(f"{name}: orientation {component[3]} is a quarter turn or not allowed")
        mx0, my0, mx1, my1 = box_of(component, masters, dbu)
        keep_outs.append((name, mx0 - halo, my0 - halo, mx1 + halo, my1 + halo))
        if mx0 < x0 + margin - 0.001 or my0 < y0 + margin - 0.001 or mx1 > x1 - margin + 0.001 or my1 > y1 - margin + 0.001:
            failures.append(f"{name}: outside the core")
    intruders = 0
    for name, component in cells.items():
        cx0, cy0, cx1, cy1 = box_of(component, masters, dbu)
        for macro, kx0, ky0, kx1, ky1 in keep_outs:
            if cx0 < kx1 - 0.001 and cx1 > kx0 + 0.001 and cy0 < ky1 - 0.001 and cy1 > ky0 + 0.001:
                intruders += 1
                if intruders <= 5:
                    failures.append(f"{name}: inside the keep-out of {macro}")
                break
    lines.append(f"cells inside macro keep-outs {intruders}")

    # pin sides and layers
    north = settings["north_prefixes"].split()
    south = settings["south_prefixes"].split()
    top_layer = settings["max_routing_layer"]
    sides = {"north": 0, "south": 0}
    for name, pin in design["pins"].items():
        if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top_layer):
            failures.append(f"pin {name} on {pin['layer']}, above {top_layer}")
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != settings["supply_pin_layer"]:
                failures.append(f"supply pin {name} on {pin['layer']}, not {settings['supply_pin_layer']}")
            continue
        bare = name.replace("\\", "")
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
            sides[edge] += 1
    lines.append(f"signal pins north {sides['north']}, south {sides['south']}")

    # port registers beside their pins
    pairs = settings.get("port_registers", "").split()
    depth = float(settings.get("port_register_depth", "0"))
    for prefix, module in zip(pairs[0::2], pairs[1::2]):
        members = [c for n, c in cells.items() if n.replace("\\", "").startswith(module + ".")]
        far = [c for c in members if y1 - box_of(c, masters, dbu)[1] > depth + 0.5]
        lines.append(f"{module}: {len(members)} registers, {len(far)} over {depth:.0f} um from the {prefix} pins' edge")
        if not members:
            failures.append(f"{module}: no registers found")
        if far:
            failures.append(f"{module}: {len(far)} registers over {depth:.0f} um from the edge")

    # routing layers
    if LAYER_ORDER.index(top_layer) > LAYER_ORDER.index("M6"):
        failures.append(f"routing reaches {top_layer}; lanes route to M6")
    for layer in design["special_layers"] | design["route_layers"]:
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer):
            failures.append(f"wires on {layer}, above {top_layer}")
    lines.append(f"supply layers {' '.join(sorted(design['special_layers']))}")

    # scan chains
    if args.chains:
        chains, current = [], None
        for line in open(args.chains):
            if line.startswith("chain"):
                current = []
                chains.append(current)
            elif line.startswith("  ") and current is not None:
                current.append(line.strip())
        lengths = [len(chain) for chain in chains]
        lines.append(f"scan chains {len(chains)}, {min(lengths)} to {max(lengths)} cells")
        if len(chains) != int(settings["scan_chains"]):
            failures.append(f"{len(chains)} scan chains, not {settings['scan_chains']}")
        if max(lengths) - min(lengths) > 1:
            failures.append(f"scan chains differ by {max(lengths) - min(lengths)} cells")
        worst = 0.0
        for index, chain in enumerate(chains):
            points = []
            for name in chain:
                component = design["components"].get(name)
                if component is None:
                    failures.append(f"chain {index}: {name} not placed")
                    continue
                bx0, by0, bx1, by1 = box_of(component, masters, dbu)
                points.append(((bx0 + bx1) / 2, (by0 + by1) / 2))
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                hop = abs(ax - bx) + abs(ay - by)
                worst = max(worst, hop)
                if hop > float(settings["scan_max_hop"]):
                    failures.append(f"chain {index}: hop of {hop:.1f} um")
        lines.append(f"longest hop between scan cells {worst:.1f} um (limit {settings['scan_max_hop']})")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("floorplan check " + ("FAILED" if failures else "passed"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        open(args.report, "w").write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
