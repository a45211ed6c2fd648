#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lane_cases.py             Expander cases and expected lane links
# ----------------------------------------------------------------------

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import bex_model as model  # noqa: E402

Trap = model.Trap
MASK = model.COORD_MASK
PAYLOAD_MASK = (1 << 136) - 1


# ======================================================================
# Reference link words
# ======================================================================
def link(word):
    return (word >> 252) << 136 | (word & PAYLOAD_MASK)


def def_load(address, trap):
    return link(model.word_def_load(address, model.to_cell(trap)))


def array_ref(*args, **kwargs):
    return link(model.word_array_ref(*args, **kwargs))


def band_end():
    return link(model.word_band_end())


def swath_start(edges):
    return model.OP_SWATH_START << 136 | edges[0] | edges[1] << 20 | edges[2] << 40


def nop():
    return 0


# ======================================================================
# Expected lane links
# ======================================================================
def expect(words):
    """Per lane, the xout items in the order the lane must send them."""
    lanes = [[] for _ in range(4)]
    cache = [None] * 256
    edges = (0, 0, 0)
    band = 0
    for word in words:
        opcode = word >> 136
        payload = word & PAYLOAD_MASK
        if opcode == model.OP_DEF_LOAD:
            cache[(payload >> 128) & 0xFF] = model.unpack(payload & ((1 << 128) - 1))
        elif opcode == model.OP_SWATH_START:
            edges = (payload & MASK, (payload >> 20) & MASK, (payload >> 40) & MASK)
        elif opcode == model.OP_BAND_END:
            for lane in range(4):
                for dest in range(4):
                    lanes[lane].append(dest << 131 | 1 << 130 | band << 128)
            band = (band + 1) % 4
        elif opcode == model.OP_ARRAY_REF:
            ref = model.decode_array_ref(payload)
            if ref.cell_count == 0 or ref.columns == 0 or ref.rows == 0:
                continue
            cell = [cache[(ref.cell_start + i) % 256] for i in range(ref.cell_count)]
            for column in range(ref.columns):
                x = (ref.origin_x + column * ref.column_pitch) & MASK
                lane = model.owner_lane(edges, x)
                for row in range(ref.rows):
                    y = (ref.origin_y + row * ref.row_pitch) & MASK
                    for trap in cell:
                        for turned in model.orient(trap, ref.orientation, x, y):
                            for strip, piece in model.cut(turned, edges):
                                lanes[lane].append(strip << 131 | band << 128 | model.pack(piece))
    return lanes


# ======================================================================
# Cells
# ======================================================================
# Offsets from the cell origin, signed; to_cell wraps them to 20 bits.
SHAPES = [
    Trap(0x11, 0, 40, 0, 60, 0, 60),          # rectangle
    Trap(0x12, 0, 30, 0, 60, 30, 30),         # triangle, apex up
    Trap(0x13, 0, 30, 10, 10, -20, 40),       # triangle, apex down
    Trap(0x14, 10, 50, 0, 20, 40, 60),        # parallelogram leaning right
    Trap(0x15, -20, 20, 0, 30, -40, -10),     # parallelogram leaning left
    Trap(0x16, 0, 25, -10, 80, 15, 55),       # both sides slanted in
    Trap(0x17, 0, 25, 15, 55, -10, 80),       # both sides slanted out
    Trap(0x18, 0, 40, 0, 0, 0, 40),           # right triangle, left side vertical
    Trap(0x19, 0, 40, 0, 40, 40, 40),         # right triangle, right side vertical
    Trap(0x1A, -30, 10, -50, -10, -50, 30),   # left vertical, right slanted out
    Trap(0x1B, 0, 64, 0, 10, 64, 74),         # thin, leaning right
    Trap(0x1C, 0, 20, 0, 100, 20, 80),        # wide, both in
]


def load_cell(words, start, traps):
    for offset, trap in enumerate(traps):
        words.append(def_load(start + offset, trap))


# ======================================================================
# Cases
# ======================================================================
def case_orient(rng):
    """Every orientation on every shape, inside one strip and across edges."""
    words = [swath_start((0x40000, 0x80000, 0xC0000))]
    load_cell(words, 0, SHAPES)
    for orientation in range(8):
        for lane_x in (0x20000, 0x60000, 0xA0000, 0xE0000):
            words.append(array_ref(0, len(SHAPES), orientation, lane_x, 0x30000))
    words.append(band_end())
    # random shapes, one a reference
    for index in range(48):
        trap = model.random_trap(rng, tag=index)
        words.append(def_load(100 + index, trap))
    for index in range(48):
        words.append(array_ref(100 + index, 1, index % 8, rng.randint(0x1000, 0xFE000), rng.randint(0x1000, 0xFE000)))
    words.append(band_end())
    return words


def case_cut(rng):
    """Edges a few units apart, so shapes cross one, two and three edges."""
    words = [swath_start((1000, 1040, 1100))]
    load_cell(words, 0, SHAPES)
    for orientation in range(8):
        for x in (960, 980, 1000, 1010, 1030, 1040, 1060, 1100, 1120, 940):
            words.append(array_ref(0, len(SHAPES), orientation, x, 5000 + 100 * orientation))
    words.append(band_end())
    # shapes that lie exactly on an edge or touch it with a vertex
    exact = [
        Trap(0x21, 0, 10, 0, 40, 0, 40),      # from the edge to the right
        Trap(0x22, 0, 10, -40, 0, -40, 0),    # up to the edge from the left
        Trap(0x23, 0, 10, 0, 0, 0, 10),       # triangle with its vertical side on the edge
        Trap(0x24, 0, 10, -10, 0, 0, 0),      # triangle from the left, vertical side on it
        Trap(0x25, 0, 10, 0, 20, 10, 10),     # bottom corner on the edge, apex inside
        Trap(0x26, 0, 40, 0, 80, 40, 40),     # slanted side from the edge
    ]
    load_cell(words, 40, exact)
    for x in (1000, 1040, 1100):
        for orientation in (0, 2, 4, 6):
            words.append(array_ref(40, len(exact), orientation, x, 8000))
    words.append(band_end())
    # random shapes near the edges
    for index in range(64):
        trap = model.random_trap(rng, tag=index)
        words.append(def_load(100 + index, trap))
        words.append(array_ref(100 + index, 1, rng.randrange(8), rng.randint(950, 1150), rng.randint(200, 60000)))
    words.append(band_end())
    return words


def case_columns(rng):
    """Column ownership, including columns on an edge and zero pitch."""
    edges = (0x1000, 0x2000, 0x3000)
    words = [swath_start(edges)]
    load_cell(words, 10, [Trap(0x31, 0, 8, 0, 8, 0, 8), Trap(0x32, 8, 16, 0, 8, 8, 8)])
    # pitch 0x400: columns land exactly on every edge
    words.append(array_ref(10, 2, 0, 0x0000, 0x100, columns=16, rows=2, column_pitch=0x400, row_pitch=0x20))
    # pitch 0: every column in one strip
    words.append(array_ref(10, 2, 0, 0x1FFF, 0x200, columns=5, rows=3, column_pitch=0, row_pitch=0x30))
    words.append(array_ref(10, 2, 1, 0x2000, 0x200, columns=3, rows=1, column_pitch=0, row_pitch=0))
    # one column exactly on edge 3 and past everything
    words.append(array_ref(10, 1, 0, 0x3000, 0x300, columns=1, rows=1))
    words.append(array_ref(10, 1, 0, 0xFFF, 0x300, columns=3, rows=1, column_pitch=1))
    # zero columns, rows or count
    words.append(array_ref(10, 2, 0, 0x1800, 0x300, columns=0, rows=3, column_pitch=4))
    words.append(array_ref(10, 2, 0, 0x1800, 0x300, columns=3, rows=0, column_pitch=4))
    words.append(array_ref(10, 0, 0, 0x1800, 0x300, columns=3, rows=3, column_pitch=4))
    # cell wrapping around the cache end
    load_cell(words, 254, [Trap(0x33, 0, 4, 0, 4, 0, 4), Trap(0x34, 0, 4, 8, 12, 8, 12), Trap(0x35, 4, 8, 0, 4, 0, 4)])
    words.append(array_ref(254, 3, 0, 0x2FF8, 0x400, columns=4, rows=2, column_pitch=4, row_pitch=16))
    words.append(band_end())
    words.append(band_end())
    for _ in range(12):
        columns = rng.randint(1, 40)
        pitch = rng.choice((0, 1, 0x80, 0x100, 0x333))
        words.append(array_ref(10, 2, rng.randrange(8), rng.randint(0x100, 0x3800), rng.randint(0x100, 0x8000),
                               columns=columns, rows=rng.randint(1, 4), column_pitch=pitch, row_pitch=rng.randint(0, 0x40)))
    words.append(band_end())
    return words


def case_fence(rng):
    """A reference followed by a redefinition of its cell."""
    words = [swath_start((0x100, 0x200, 0x300))]
    old = [Trap(0x41 + i, 0, 10, 0, 20, 0, 20) for i in range(4)]
    new = [Trap(0x51 + i, 0, 12, 0, 30, 12, 18) for i in range(4)]
    for _ in range(3):
        load_cell(words, 7, old)
        words.append(array_ref(7, 4, 0, 0x80, 0x1000, columns=12, rows=3, column_pitch=0x20, row_pitch=0x40))
        load_cell(words, 7, new)
        words.append(array_ref(7, 4, 3, 0x80, 0x2000, columns=12, rows=3, column_pitch=0x20, row_pitch=0x40))
        load_cell(words, 9, old[:1])
        words.append(array_ref(7, 4, 0, 0x280, 0x3000, columns=2, rows=1, column_pitch=0x10))
        words.append(band_end())
    return words


def case_swath(rng):
    """Two swaths with different edges, the first ending across an edge."""
    words = [swath_start((0x400, 0x800, 0xC00))]
    load_cell(words, 0, SHAPES)
    words.append(array_ref(0, len(SHAPES), 0, 0x3D0, 0x100, columns=8, rows=2, column_pitch=0x18, row_pitch=0x80))
    words.append(array_ref(0, len(SHAPES), 1, 0x7F0, 0x400, columns=3, rows=1, column_pitch=0x20))
    words.append(band_end())
    words.append(swath_start((0x300, 0x900, 0x980)))
    words.append(array_ref(0, len(SHAPES), 0, 0x3D0, 0x100, columns=8, rows=2, column_pitch=0x18, row_pitch=0x80))
    words.append(array_ref(0, len(SHAPES), 5, 0x950, 0x400, columns=3, rows=1, column_pitch=0x20))
    words.append(band_end())
    words.append(band_end())
    words.append(band_end())
    words.append(nop())
    words.append(0xF << 136 | 0x1234)
    words.append(swath_start((0x110, 0x120, 0x130)))
    words.append(array_ref(0, 4, 2, 0x128, 0x1000, columns=2, rows=1, column_pitch=0x8))
    words.append(band_end())
    return words


def case_random(rng):
    words = []
    for swath in range(3):
        cuts = sorted(rng.randint(0x200, 0x3000) for _ in range(3))
        words.append(swath_start(tuple(cuts)))
        for _ in range(rng.randint(1, 3)):
            for _ in range(rng.randint(0, 5)):
                start = rng.randrange(256)
                count = rng.randint(1, 4)
                if rng.random() < 0.6:
                    for offset in range(count):
                        words.append(def_load((start + offset) % 256, model.random_trap(rng, tag=rng.randrange(256))))
                words.append(array_ref(start, count, rng.randrange(8), rng.randint(0x100, 0x3400), rng.randint(0x100, 0x8000),
                                       columns=rng.randint(0, 12), rows=rng.randint(0, 3),
                                       column_pitch=rng.randint(0, 0x180), row_pitch=rng.randint(0, 0x100)))
            words.append(band_end())
    return words


def case_stream(rng):
    """Long references of one-piece shapes, for the expander's rate."""
    words = [swath_start((0x10000, 0x20000, 0x30000))]
    load_cell(words, 0, [Trap(0x61 + i, 0, 8, 0, 8, 0, 8) for i in range(4)])
    for lane in range(4):
        words.append(array_ref(0, 4, 0, 0x100 + lane * 0x10000, 0x100, columns=32, rows=8, column_pitch=0x20, row_pitch=0x20))
    words.append(array_ref(0, 1, 0, 0x100, 0x100, columns=256, rows=1, column_pitch=0x20))
    words.append(array_ref(0, 1, 0, 0x100, 0x100, columns=4, rows=1, column_pitch=0x10000))
    words.append(band_end())
    return words


CASES = {
    "stream":  case_stream,
    "orient":  case_orient,
    "cut":     case_cut,
    "columns": case_columns,
    "fence":   case_fence,
    "swath":   case_swath,
    "random":  case_random,
}


def fill_cache(words):
    """Prefix loads so that every address a reference reads holds a shape."""
    used = set()
    loaded = set()
    for word in words:
        opcode = word >> 136
        payload = word & PAYLOAD_MASK
        if opcode == model.OP_DEF_LOAD:
            loaded.add((payload >> 128) & 0xFF)
        elif opcode == model.OP_ARRAY_REF:
            ref = model.decode_array_ref(payload)
            for i in range(ref.cell_count):
                address = (ref.cell_start + i) % 256
                if address not in loaded:
                    used.add(address)
    return [def_load(address, Trap(0xEE, 0, 6, 0, 6, 0, 6)) for address in sorted(used)]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write(f"{len(values):0{digits}x}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description="write expander cases for the lane bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    for name in args.cases:
        rng = random.Random(f"{name}-{args.seed}")
        if args.seed != 1:
            name = f"{name}-{args.seed}"
        words = CASES[name.split("-")[0]](rng)
        words = fill_cache(words) + words
        lanes = expect(words)
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        write_hex(os.path.join(folder, "refs.hex"), words, 35)
        for lane in range(4):
            write_hex(os.path.join(folder, f"lane{lane}.hex"), lanes[lane], 34)
        pieces = [sum(1 for item in items if not item >> 130 & 1) for items in lanes]
        print(f"{name}: {len(words)} words, pieces per lane {pieces}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
