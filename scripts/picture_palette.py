#!/usr/bin/env python3
# ----------------------------------------------------------------------
# picture_palette.py        Layout picture as a palette PNG
# ----------------------------------------------------------------------
"""Write the viewer's binary PPM as an 8-bit palette PNG."""

import argparse
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# Six levels a channel, at most 216 colours
STEP = 51


def read_ppm(path):
    data = Path(path).read_bytes()
    fields = data.split(maxsplit=4)
    if len(fields) != 5 or fields[0] != b"P6" or fields[3] != b"255":
        sys.exit(f"picture_palette: {path} is no 8-bit binary PPM")
    width, height = int(fields[1]), int(fields[2])
    pixels = fields[4]
    if width == 0 or height == 0 or len(pixels) != width * height * 3:
        sys.exit(f"picture_palette: {path} holds {len(pixels)} bytes for {width} x {height} pixels")
    return np.frombuffer(pixels, dtype=np.uint8).reshape(height, width, 3)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ppm")
    parser.add_argument("png")
    args = parser.parse_args()

    pixels = read_ppm(args.ppm)
    height, width, _ = pixels.shape
    levels = (np.round(pixels / STEP) * STEP).astype(np.uint8)
    colours, index = np.unique(levels.reshape(-1, 3), axis=0, return_inverse=True)
    index = index.reshape(height, width).astype(np.uint8)

    # Filter type 0 on every row
    rows = np.hstack([np.zeros((height, 1), dtype=np.uint8), index])
    png = (b"\x89PNG\r\n\x1a\n"
           + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
           + chunk(b"PLTE", colours.tobytes())
           + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
           + chunk(b"IEND", b""))
    Path(args.png).write_bytes(png)
    print(f"{args.png}: {width} x {height}, {len(colours)} colours, {len(png)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
