# ----------------------------------------------------------------------
# def_reader.py             DEF components and pins, read line by line
# ----------------------------------------------------------------------
"""Reads the outline, components and pins of a DEF without its wiring."""

import re

PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)")
USE = re.compile(r"\+\s+USE\s+(\S+)")


def bare(name):
    return name.replace("\\", "")


def read_layout(path, pins=False):
    """Returns design, dbu, die, components (name, master, x, y, orient) and pins if asked.

    Reading stops after the components, or after the pins when they are
    wanted, so the wiring of a routed DEF is never read. An unplaced
    component has x and y of None.
    """
    layout = {"design": None, "dbu": None, "die": None, "components": [], "pins": {}}
    section, entry, expected, found = None, [], {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    layout["design"] = words[1]
                elif words[0] == "UNITS":
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout["die"] = tuple(numbers[:4])
                elif words[0] in ("COMPONENTS", "PINS") and (words[0] == "COMPONENTS" or pins):
                    section = words[0]
                    expected[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                found[section] = True
                if section == "PINS" or not pins:
                    break
                section = None
                continue
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            if section == "COMPONENTS":
                fields = text.split()
                placed = PLACEMENT.search(text)
                if placed:
                    x, y, orient = int(placed.group(2)), int(placed.group(3)), placed.group(4)
                else:
                    x, y, orient = None, None, None
                layout["components"].append((bare(fields[1]), fields[2], x, y, orient))
            else:
                fields = text.split()
                placed = PLACEMENT.search(text)
                layer = LAYER.search(text)
                use = USE.search(text)
                layout["pins"][bare(fields[1])] = {
                    "layer": layer.group(1) if layer else None,
                    "at": (int(placed.group(2)), int(placed.group(3))) if placed else None,
                    "use": use.group(1) if use else "SIGNAL",
                }
    if layout["dbu"] is None or layout["die"] is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA line")
    counted = {"COMPONENTS": len(layout["components"]), "PINS": len(layout["pins"])}
    for name in ("COMPONENTS", "PINS") if pins else ("COMPONENTS",):
        if not found.get(name) or counted[name] != expected[name]:
            raise SystemExit(f"{path}: {name} section incomplete, {counted[name]} of {expected.get(name, '?')} read")
    return layout


def cell_kind(master, masters):
    """Sorts a master into logic, fill (fill and decap), tap or block."""
    lef = masters.get(master)
    if lef is None:
        return None
    if lef["class"].startswith("BLOCK"):
        return "block"
    if lef["class"].startswith("CORE SPACER"):
        return "fill"
    if lef["class"].startswith(("CORE WELLTAP", "ENDCAP")):
        return "tap"
    return "logic"


def threshold(master):
    """Threshold flavour of a kit cell from its name: SLVT, LVT or RVT."""
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[found.group(1)] if found else None
