#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tie_pins.py               Tie input pins of one cell to zero
# ----------------------------------------------------------------------
"""Copy a flat netlist with an input pin of every instance of a cell tied to zero.

A hardened block's chain inputs come from the ports in the RTL and from
lockup latches in the layout, and the equivalence check compares every
block pin, so both designs get them tied off alike. Under --source-cell
or --source-port each tied bit is first traced through buffers to such a
source, so that the tie hides no functional net.
"""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_\\][^\s(#]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(", re.M)
PIN = re.compile(r"\.(\w+)\s*\(")
RANGE = re.compile(r"^\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]$")
BIT = re.compile(r"^\[\s*(-?\d+)\s*\]$")
SIZED = re.compile(r"^(\d+)\s*'")
BUFFERS = ("BUF*", "HB*")


def closing(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    sys.exit("tie_pins: unbalanced parentheses")


def split_items(expression):
    """Items of a concatenation at its own level, escaped names kept whole."""
    items = []
    depth = 0
    current = ""
    index = 0
    while index < len(expression):
        char = expression[index]
        if char == "\\":
            end = index
            while end < len(expression) and not expression[end].isspace():
                end += 1
            current += expression[index:end] + " "
            index = end
            continue
        if char in "{[(":
            depth += 1
        elif char in "}])":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current.strip())
            current = ""
        else:
            current += char
        index += 1
    items.append(current.strip())
    return items


class Netlist:
    def __init__(self, text):
        self.text = text
        self.ranges = {}

    def declared_range(self, name):
        if not self.ranges:
            declaration = re.compile(r"^\s*(?:wire|input|output|inout)\s*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
            for high, low, declared in declaration.findall(self.text):
                self.ranges[declared] = (int(high), int(low)) if high else None
        if name not in self.ranges:
            sys.exit(f"tie_pins: no declaration of {name}")
        return self.ranges[name]

    def bits(self, expression):
        """Bit names of a connection, most significant first."""
        expression = expression.strip()
        if expression.startswith("{") and expression.endswith("}"):
            return [bit for item in split_items(expression[1:-1]) for bit in self.bits(item)]
        sized = SIZED.match(expression)
        if sized:
            return ["'const"] * int(sized.group(1))
        if expression.startswith("\\"):
            name, _, rest = expression.partition(" ")
        else:
            name, bracket, rest = expression.partition("[")
            rest = bracket + rest
        name = name.strip()
        rest = rest.strip()
        if not rest:
            span = self.declared_range(name)
            if span is None:
                return [name]
            high, low = span
        elif BIT.match(rest):
            return [f"{name}[{int(BIT.match(rest).group(1))}]"]
        elif RANGE.match(rest):
            high, low = (int(value) for value in RANGE.match(rest).groups())
        else:
            sys.exit(f"tie_pins: cannot read '{expression}'")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def instances(self):
        """Cell, name, and pin connections with their text spans."""
        for match in INSTANCE.finditer(self.text):
            cell = match.group(1)
            if cell == "module":
                continue
            body_start = match.end() - 1
            body_end = closing(self.text, body_start)
            pins = {}
            index = body_start + 1
            while True:
                pin = PIN.search(self.text, index, body_end)
                if not pin:
                    break
                open_at = pin.end() - 1
                close_at = closing(self.text, open_at)
                pins[pin.group(1)] = (open_at + 1, close_at - 1)
                index = close_at
            yield cell, match.group(2).lstrip("\\").rstrip(), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--tie", action="append", required=True,
                        help="CELL/PIN, the cell as a pattern")
    parser.add_argument("--source-cell", action="append", default=[],
                        help="cell pattern whose Q may feed a tied pin")
    parser.add_argument("--source-port", action="append", default=[],
                        help="top input that may feed a tied pin")
    args = parser.parse_args()

    netlist = Netlist(open(args.netlist).read())
    text = netlist.text
    rules = []
    for rule in args.tie:
        cell, _, pin = rule.rpartition("/")
        if not cell or not pin:
            sys.exit(f"tie_pins: '{rule}' is not CELL/PIN")
        rules.append((cell, pin, [0]))

    # Tied pins, and buffers and sources for the trace back
    edits = []
    tied = []
    buffers = {}
    sources = {}
    for cell, name, pins in netlist.instances():
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in BUFFERS) and {"A", "Y"} <= set(pins):
            output = netlist.bits(text[slice(*pins["Y"])])
            source = netlist.bits(text[slice(*pins["A"])])
            if len(output) == 1 and len(source) == 1:
                buffers[output[0]] = source[0]
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.source_cell) and "Q" in pins:
            for bit in netlist.bits(text[slice(*pins["Q"])]):
                sources[bit] = name
        for pattern, pin, count in rules:
            if not fnmatch.fnmatchcase(cell, pattern):
                continue
            if pin not in pins:
                sys.exit(f"tie_pins: {name} has no pin {pin}")
            start, end = pins[pin]
            if not text[start:end].strip():
                continue
            bits = netlist.bits(text[start:end])
            edits.append((start, end, f"{len(bits)}'b0"))
            tied.extend((name, pin, bit) for bit in bits)
            count[0] += 1

    for cell, pin, count in rules:
        if count[0] == 0:
            sys.exit(f"tie_pins: no connected pin {pin} on any instance of {cell}")
        print(f"tie_pins: {pin} tied on {count[0]} instances of {cell}")

    # Every tied bit back through buffers to a named source
    if args.source_cell or args.source_port:
        strays = []
        for name, pin, bit in tied:
            start = bit
            seen = set()
            while bit in buffers and bit not in seen:
                seen.add(bit)
                bit = buffers[bit]
            port = bit.split("[")[0]
            if bit not in sources and port not in args.source_port:
                strays.append(f"{name}.{pin} from {start} back to {bit}")
        for stray in strays:
            print(f"tie_pins: not a chain net: {stray}", file=sys.stderr)
        if strays:
            sys.exit(f"tie_pins: {len(strays)} tied bits come from neither a source cell nor a source port")
        print(f"tie_pins: all {len(tied)} tied bits come from the named sources through buffers alone")

    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
