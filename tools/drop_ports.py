#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drop_ports.py             Turn netlist output ports into wires
# ----------------------------------------------------------------------
"""Copy a flat netlist with the named output ports made internal wires.

The equivalence check compares outputs that both designs have; scan
outputs exist only once the chains are stitched, so they are taken off
a copy of the netlist and off the reference alike.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(args.top), text)
    if not start:
        sys.exit(f"drop_ports: module {args.top} not found")
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    names = [name.strip() for name in header.split(",")]
    kept = [name for name in names if name not in args.port]
    if len(kept) + len(args.port) != len(names):
        sys.exit("drop_ports: not every named port is in the header")
    header = ",\n    ".join(kept)
    body = text[header_end:]

    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2%s;" % port, body, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")

    with open(args.output, "w") as out:
        out.write(text[:start.end()] + header + body)


if __name__ == "__main__":
    main()
