#!/usr/bin/env python3
# ----------------------------------------------------------------------
# route_overflow.py         Global route overflow from a stage log
# ----------------------------------------------------------------------

import re
import sys

text = open(sys.argv[1]).read()

# The router reports gcell edges over the capacity left by the layer
# adjustments; those that still have free tracks are no overflow.
reports = re.findall(r"(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks(; all have free tracks)?", text)
totals = re.findall(r"Total overflow\D+(\d+)", text, re.I)
if not reports and not totals:
    sys.exit(f"route_overflow: no overflow figure in {sys.argv[1]}")
overflow = 0
if totals:
    overflow = int(totals[-1])
if reports:
    edges, tracks, free = reports[-1]
    print(f"gcell edges over the adjusted capacity {edges}, by {tracks} tracks")
    if not free:
        overflow = max(overflow, int(tracks))
print(f"global route overflow {overflow}")
sys.exit(1 if overflow else 0)
