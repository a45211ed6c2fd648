#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bex_model.py              Reference model of the expander and sorter
# ----------------------------------------------------------------------

import argparse
import os
import random
import sys
from collections import namedtuple
from fractions import Fraction

# ======================================================================
# Sizes and formats
# ======================================================================
COORD_BITS   = 20
COORD_MASK   = (1 << COORD_BITS) - 1
LANES        = 4
CACHE_DEPTH  = 256
HEAP_SLOTS   = 511
COUNT_MAX    = 0xFFFF
EDGE_LAST    = COORD_MASK

OP_NOP         = 0
OP_DEF_LOAD    = 1
OP_ARRAY_REF   = 2
OP_BAND_END    = 3
OP_SWATH_START = 4

ORIENT_NAMES = ["R0", "R90", "R180", "R270", "MX", "MX90", "MY", "MY90"]

EMPTY_RECORD = 0xFFFFF << 100


class ModelError(Exception):
    pass


# ======================================================================
# Trapezoid record
# ======================================================================
Trap = namedtuple("Trap", "tag yb yt xbl xbr xtl xtr")


def pack(trap):
    return ((trap.tag & 0xFF) << 120
            | (trap.yb & COORD_MASK) << 100
            | (trap.yt & COORD_MASK) << 80
            | (trap.xbl & COORD_MASK) << 60
            | (trap.xbr & COORD_MASK) << 40
            | (trap.xtl & COORD_MASK) << 20
            | (trap.xtr & COORD_MASK))


def unpack(record):
    return Trap((record >> 120) & 0xFF,
                (record >> 100) & COORD_MASK,
                (record >> 80) & COORD_MASK,
                (record >> 60) & COORD_MASK,
                (record >> 40) & COORD_MASK,
                (record >> 20) & COORD_MASK,
                record & COORD_MASK)


def key_of(record):
    return ((record >> 100) & COORD_MASK) << 12 | ((record >> 68) & 0xFFF)


def check_trap(trap, what="trapezoid"):
    height = trap.yt - trap.yb
    if height <= 0:
        raise ModelError(f"{what}: height {height} is not positive: {trap}")
    if trap.xtl - trap.xbl not in (-height, 0, height):
        raise ModelError(f"{what}: left side neither vertical nor 45 degrees: {trap}")
    if trap.xtr - trap.xbr not in (-height, 0, height):
        raise ModelError(f"{what}: right side neither vertical nor 45 degrees: {trap}")
    if trap.xbl > trap.xbr or trap.xtl > trap.xtr:
        raise ModelError(f"{what}: base ends out of order: {trap}")
    if trap.xbl == trap.xbr and trap.xtl == trap.xtr:
        raise ModelError(f"{what}: zero area: {trap}")


def area2(trap):
    return (trap.xbr - trap.xbl + trap.xtr - trap.xtl) * (trap.yt - trap.yb)


# ======================================================================
# Input words
# ======================================================================
def word_nop():
    return OP_NOP << 252


def word_def_load(address, trap):
    return OP_DEF_LOAD << 252 | (address & 0xFF) << 128 | pack(trap)


def word_array_ref(cell_start, cell_count, orientation, origin_x, origin_y,
                   columns=1, rows=1, column_pitch=0, row_pitch=0):
    if not 0 <= cell_count <= CACHE_DEPTH:
        raise ModelError(f"cell count {cell_count} out of range")
    if not (0 <= columns <= 4095 and 0 <= rows <= 4095):
        raise ModelError("columns or rows out of range")
    payload = ((cell_start & 0xFF)
               | (cell_count & 0x1FF) << 8
               | (orientation & 0x7) << 17
               | (origin_x & COORD_MASK) << 20
               | (origin_y & COORD_MASK) << 40
               | (columns & 0xFFF) << 60
               | (rows & 0xFFF) << 72
               | (column_pitch & COORD_MASK) << 84
               | (row_pitch & COORD_MASK) << 104)
    return OP_ARRAY_REF << 252 | payload


def word_band_end():
    return OP_BAND_END << 252


def word_swath_start():
    return OP_SWATH_START << 252


ArrayRef = namedtuple("ArrayRef", "cell_start cell_count orientation origin_x origin_y "
                                  "columns rows column_pitch row_pitch")


def decode_array_ref(payload):
    return ArrayRef(payload & 0xFF,
                    (payload >> 8) & 0x1FF,
                    (payload >> 17) & 0x7,
                    (payload >> 20) & COORD_MASK,
                    (payload >> 40) & COORD_MASK,
                    (payload >> 60) & 0xFFF,
                    (payload >> 72) & 0xFFF,
                    (payload >> 84) & COORD_MASK,
                    (payload >> 104) & COORD_MASK)


# ======================================================================
# Orientation
# ======================================================================
def orient_point(code, x, y):
    if code == 0:
        return x, y
    if code == 1:
        return -y, x
    if code == 2:
        return -x, -y
    if code == 3:
        return y, -x
    if code == 4:
        return x, -y
    if code == 5:
        return y, x
    if code == 6:
        return -x, y
    return -y, -x


def is_quarter_turn(code):
    return code in (1, 3, 5, 7)


def polygon_of(trap):
    return [(trap.xbl, trap.yb), (trap.xbr, trap.yb), (trap.xtr, trap.yt), (trap.xtl, trap.yt)]


def slice_polygon(corners, tag):
    """Split a convex quadrilateral with vertical or 45-degree sides
    into trapezoids with horizontal bases, one per pair of consecutive
    distinct corner levels."""
    levels = sorted(set(y for _, y in corners))
    sides = []
    for index in range(4):
        (xa, ya), (xb, yb) = corners[index], corners[(index + 1) % 4]
        if ya == yb:
            continue
        if ya > yb:
            xa, ya, xb, yb = xb, yb, xa, ya
        run = xb - xa
        rise = yb - ya
        if run not in (-rise, 0, rise):
            raise ModelError(f"side ({xa},{ya})-({xb},{yb}) is neither vertical nor 45 degrees")
        sides.append((xa, ya, xb, yb))

    pieces = []
    for low, high in zip(levels, levels[1:]):
        spanning = []
        for xa, ya, xb, yb in sides:
            if ya <= low and yb >= high:
                slope = (xb - xa) // (yb - ya)
                spanning.append((xa + slope * (low - ya), xa + slope * (high - ya)))
        if len(spanning) != 2:
            raise ModelError(f"shape is not convex between y {low} and {high}")
        spanning.sort(key=lambda ends: ends[0] + ends[1])
        (left_low, left_high), (right_low, right_high) = spanning
        piece = Trap(tag, low, high, left_low, right_low, left_high, right_high)
        check_trap(piece, "oriented piece")
        pieces.append(piece)
    return pieces


def orient(trap, code, origin_x, origin_y):
    """Turn a cell trapezoid about the cell origin and translate it.
    Coordinates are formed modulo 2^20. The host keeps final coordinates
    free of wrap, so the shape is split on the final values. A definition
    of zero height has no area and gives no piece."""
    if trap.yt == trap.yb:
        return []
    corners = []
    for x, y in polygon_of(trap):
        mapped_x, mapped_y = orient_point(code, x, y)
        corners.append(((mapped_x + origin_x) & COORD_MASK, (mapped_y + origin_y) & COORD_MASK))
    pieces = slice_polygon(corners, trap.tag)
    if not is_quarter_turn(code) and len(pieces) != 1:
        raise ModelError(f"orientation {ORIENT_NAMES[code]} split a trapezoid")
    return pieces


# ======================================================================
# Strip cut
# ======================================================================
def strip_bounds(edges, strip):
    full = [0, edges[0], edges[1], edges[2], EDGE_LAST]
    return full[strip], full[strip + 1]


def owner_lane(edges, x):
    for strip in (3, 2, 1):
        if x >= edges[strip - 1]:
            return strip
    return 0


def side_crossings(x_bottom, x_top, y_bottom, y_top, edge):
    slope = (x_top - x_bottom) // (y_top - y_bottom)
    if slope == 0:
        return []
    y = y_bottom + (edge - x_bottom) * slope
    if y_bottom < y < y_top:
        return [y]
    return []


def cut(trap, edges, split_at_crossings=True):
    """Return (strip, piece) for every piece of positive area."""
    height = trap.yt - trap.yb
    left_slope = (trap.xtl - trap.xbl) // height
    right_slope = (trap.xtr - trap.xbr) // height
    x_min = min(trap.xbl, trap.xtl)
    x_max = max(trap.xbr, trap.xtr)
    result = []
    for strip in range(LANES):
        low_edge, high_edge = strip_bounds(edges, strip)
        if x_max < low_edge or x_min > high_edge:
            continue

        levels = {trap.yb, trap.yt}
        if split_at_crossings:
            for edge in (low_edge, high_edge):
                levels.update(side_crossings(trap.xbl, trap.xtl, trap.yb, trap.yt, edge))
                levels.update(side_crossings(trap.xbr, trap.xtr, trap.yb, trap.yt, edge))
        levels = sorted(levels)

        for low, high in zip(levels, levels[1:]):
            left_low = max(trap.xbl + left_slope * (low - trap.yb), low_edge)
            left_high = max(trap.xbl + left_slope * (high - trap.yb), low_edge)
            right_low = min(trap.xbr + right_slope * (low - trap.yb), high_edge)
            right_high = min(trap.xbr + right_slope * (high - trap.yb), high_edge)
            bottom = right_low - left_low
            top = right_high - left_high
            if bottom < 0 or top < 0 or (bottom == 0 and top == 0):
                continue
            result.append((strip, Trap(trap.tag, low, high, left_low, right_low, left_high, right_high)))
    return result


# ======================================================================
# Whole block
# ======================================================================
class Result:
    def __init__(self):
        self.bands = []
        self.dropped = [0] * LANES
        self.overflow_bands = []
        self.expanded = [0] * LANES
        self.swath_of_band = []
        self.band_start_word = []

    def records(self, strip):
        """(band, record) in the expected order, empty bands as the empty record."""
        rows = []
        for band, per_strip in enumerate(self.bands):
            pieces = per_strip[strip]
            if not pieces:
                rows.append((band, EMPTY_RECORD))
                continue
            for record in sorted(pieces, key=lambda r: (key_of(r), r)):
                rows.append((band, record))
        return rows

    def count(self, band, strip):
        return len(self.bands[band][strip])


class Model:
    def __init__(self, split_at_crossings=True):
        self.split_at_crossings = split_at_crossings
        self.cache = [None] * CACHE_DEPTH
        self.edges = None
        self.result = Result()
        self.current = None
        self.pending_edges = []
        self.swath = -1

    def run(self, words, edge_list):
        self.pending_edges = list(edge_list)
        for index, word in enumerate(words):
            self.step(index, word)
        if self.pending_edges:
            raise ModelError(f"{len(self.pending_edges)} edge triples left without a swath start")
        result = self.result
        for band, per_strip in enumerate(result.bands):
            for strip in range(LANES):
                excess = len(per_strip[strip]) - HEAP_SLOTS
                if excess > 0:
                    result.dropped[strip] = min(COUNT_MAX, result.dropped[strip] + excess)
                    result.overflow_bands.append((band, strip, len(per_strip[strip]), excess))
        return result

    def open_band(self, index):
        if self.current is None:
            self.current = [[] for _ in range(LANES)]
            self.result.band_start_word.append(index)

    def step(self, index, word):
        opcode = (word >> 252) & 0xF
        payload = word & ((1 << 136) - 1)
        if opcode == OP_DEF_LOAD:
            trap = unpack(payload & ((1 << 128) - 1))
            self.cache[(payload >> 128) & 0xFF] = trap
        elif opcode == OP_ARRAY_REF:
            if self.edges is None:
                raise ModelError(f"word {index}: reference before the first swath start")
            self.open_band(index)
            self.expand(index, decode_array_ref(payload))
        elif opcode == OP_BAND_END:
            self.open_band(index)
            self.result.bands.append(self.current)
            self.result.swath_of_band.append(self.swath)
            self.current = None
        elif opcode == OP_SWATH_START:
            if self.current is not None:
                raise ModelError(f"word {index}: swath start inside an open band")
            if not self.pending_edges:
                raise ModelError(f"word {index}: swath start without an edge triple")
            edges = self.pending_edges.pop(0)
            if not edges[0] <= edges[1] <= edges[2]:
                raise ModelError(f"word {index}: edges {edges} out of order")
            self.edges = tuple(edges)
            self.swath += 1

    def expand(self, index, ref):
        if ref.cell_count == 0 or ref.columns == 0 or ref.rows == 0:
            return
        if ref.cell_count > CACHE_DEPTH:
            raise ModelError(f"word {index}: cell count {ref.cell_count}")
        cell = []
        for offset in range(ref.cell_count):
            trap = self.cache[(ref.cell_start + offset) % CACHE_DEPTH]
            if trap is None:
                raise ModelError(f"word {index}: cache entry {(ref.cell_start + offset) % CACHE_DEPTH} never loaded")
            cell.append(trap)

        for column in range(ref.columns):
            column_x = (ref.origin_x + column * ref.column_pitch) & COORD_MASK
            lane = owner_lane(self.edges, column_x)
            for row in range(ref.rows):
                row_y = (ref.origin_y + row * ref.row_pitch) & COORD_MASK
                for trap in cell:
                    self.result.expanded[lane] += 1
                    for oriented in orient(trap, ref.orientation, column_x, row_y):
                        for strip, piece in cut(oriented, self.edges, self.split_at_crossings):
                            self.current[strip].append(pack(piece))


def run(words, edge_list):
    return Model().run(words, edge_list)


# ======================================================================
# Case files
# ======================================================================
def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def load_case(folder):
    words = read_hex(f"{folder}/words.hex")
    if words[0] != len(words) - 1:
        raise ModelError(f"{folder}/words.hex: count {words[0]} against {len(words) - 1} words")
    edges_raw = read_hex(f"{folder}/edges.hex")
    if edges_raw[0] != len(edges_raw) - 1:
        raise ModelError(f"{folder}/edges.hex: count {edges_raw[0]} against {len(edges_raw) - 1} lines")
    edges = [(value & COORD_MASK, (value >> 20) & COORD_MASK, (value >> 40) & COORD_MASK)
             for value in edges_raw[1:]]
    return words[1:], edges


def check_case(folder):
    words, edges = load_case(folder)
    result = run(words, edges)
    failures = 0
    for strip in range(LANES):
        stored = read_hex(f"{folder}/strip{strip}.hex")
        expected = [band << 128 | record for band, record in result.records(strip)]
        if stored[0] != len(stored) - 1 or stored[1:] != expected:
            print(f"{folder}: strip {strip} differs from the model")
            failures += 1
    stored = read_hex(f"{folder}/overflow.hex")
    if stored != result.dropped:
        print(f"{folder}: overflow counts {stored} against {result.dropped}")
        failures += 1
    return failures


# ======================================================================
# Geometric self-check
# ======================================================================
def random_trap(rng, tag=0):
    height = rng.randint(1, 48)
    bottom = rng.randint(0, 60)
    left_slope = rng.choice((-1, 0, 1))
    right_slope = rng.choice((-1, 0, 1))
    for _ in range(100):
        xbl = rng.randint(-80, 80)
        xbr = xbl + rng.randint(0, 80)
        xtl = xbl + left_slope * height
        xtr = xbr + right_slope * height
        if xtl <= xtr and not (xbl == xbr and xtl == xtr):
            return Trap(tag, bottom, bottom + height, xbl, xbr, xtl, xtr)
        right_slope = rng.choice((-1, 0, 1))
    return Trap(tag, bottom, bottom + height, 0, 10, 0, 10)


def to_cell(trap):
    return Trap(trap.tag, trap.yb & COORD_MASK, trap.yt & COORD_MASK, trap.xbl & COORD_MASK,
                trap.xbr & COORD_MASK, trap.xtl & COORD_MASK, trap.xtr & COORD_MASK)


def polygon_span(corners, y):
    """x range of a convex polygon on the horizontal line at y (a Fraction)."""
    xs = []
    for index in range(len(corners)):
        (xa, ya), (xb, yb) = corners[index], corners[(index + 1) % len(corners)]
        if ya == yb:
            if ya == y:
                xs += [Fraction(xa), Fraction(xb)]
            continue
        if min(ya, yb) <= y <= max(ya, yb):
            xs.append(Fraction(xa) + (y - ya) * Fraction(xb - xa, yb - ya))
    if not xs:
        return None
    return min(xs), max(xs)


def polygon_area2(corners):
    total = 0
    for index in range(len(corners)):
        (xa, ya), (xb, yb) = corners[index], corners[(index + 1) % len(corners)]
        total += xa * yb - xb * ya
    return abs(total)


def trap_span(trap, y):
    t = Fraction(y - trap.yb, trap.yt - trap.yb)
    return trap.xbl + t * (trap.xtl - trap.xbl), trap.xbr + t * (trap.xtr - trap.xbr)


def self_check_one(rng, split_at_crossings):
    cell = random_trap(rng, rng.randint(0, 255))
    code = rng.randrange(8)
    origin_x = rng.randint(400, 600)
    origin_y = rng.randint(400, 600)
    edge_a = rng.randint(origin_x - 120, origin_x + 120)
    edge_b = edge_a + rng.choice((0, rng.randint(1, 90)))
    edge_c = edge_b + rng.choice((0, rng.randint(1, 90)))
    edges = (edge_a, edge_b, edge_c)

    corners = []
    for x, y in polygon_of(cell):
        mapped_x, mapped_y = orient_point(code, x, y)
        corners.append((mapped_x + origin_x, mapped_y + origin_y))

    oriented = orient(to_cell(cell), code, origin_x, origin_y)
    pieces = []
    for trap in oriented:
        pieces += cut(trap, edges, split_at_crossings)

    problems = []
    for strip, piece in pieces:
        try:
            check_trap(piece, "piece")
        except ModelError as error:
            problems.append(str(error))
        low_edge, high_edge = strip_bounds(edges, strip)
        if min(piece.xbl, piece.xtl) < low_edge or max(piece.xbr, piece.xtr) > high_edge:
            problems.append(f"piece outside strip {strip}: {piece}")

    if sum(area2(piece) for _, piece in pieces) != polygon_area2(corners):
        problems.append("piece areas do not add up to the shape's area")

    y_low = min(y for _, y in corners)
    y_high = max(y for _, y in corners)
    for y in range(y_low, y_high):
        line = Fraction(2 * y + 1, 2)
        expected = polygon_span(corners, line)
        spans = sorted(trap_span(piece, line) for _, piece in pieces if piece.yb < line < piece.yt)
        if not spans or spans[0][0] != expected[0] or spans[-1][1] != expected[1]:
            problems.append(f"scanline {line}: ends differ from the shape {expected}")
            break
        if any(left > right for left, right in spans):
            problems.append(f"scanline {line}: a piece has negative width")
            break
        if any(spans[i][1] != spans[i + 1][0] for i in range(len(spans) - 1)):
            problems.append(f"scanline {line}: gap or overlap between pieces")
            break
    return problems, (cell, ORIENT_NAMES[code], (origin_x, origin_y), edges)


def self_check(count, seed, split_at_crossings=True):
    rng = random.Random(seed)
    failed = 0
    first = None
    for _ in range(count):
        problems, setup = self_check_one(rng, split_at_crossings)
        if problems:
            failed += 1
            if first is None:
                first = (problems, setup)
    print(f"self-check: {count} trapezoids, {failed} failed"
          f"{'' if split_at_crossings else ' (cut without crossing splits)'}")
    if first:
        problems, (cell, orientation, origin, edges) = first
        print(f"  first failure: cell {cell}, {orientation}, origin {origin}, edges {edges}")
        for problem in problems[:3]:
            print(f"  {problem}")
    return failed


# ======================================================================
# Command line
# ======================================================================
def main():
    parser = argparse.ArgumentParser(description="Grazingland-BEX reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("self-check", help="pieces tile the transformed trapezoid")
    check.add_argument("--count", type=int, default=10000)
    check.add_argument("--seed", type=int, default=1)
    check.add_argument("--no-crossing-split", action="store_true",
                       help="cut only at the bases, to show that the check fails")

    verify = commands.add_parser("check-case", help="recompute case folders and compare")
    verify.add_argument("folders", nargs="+")

    args = parser.parse_args()
    if args.command == "self-check":
        failed = self_check(args.count, args.seed, not args.no_crossing_split)
        return 1 if failed else 0
    failures = 0
    for folder in args.folders:
        if not os.path.isfile(os.path.join(folder, "words.hex")):
            print(f"{folder}: no words.hex")
            failures += 1
            continue
        failures += check_case(folder)
    print(f"{len(args.folders)} case folders checked, {failures} mismatches")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
