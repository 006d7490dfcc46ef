#!/usr/bin/env python3
"""Draw the placed cells of a routed nextpnr JSON as a small PNG, coloured by source folder."""

import argparse
import json
import re
import struct
import sys
import zlib

# Colour per RTL folder, checked in this order
COLOURS = [
    ("rtl/base/", (220, 60, 60)),
    ("rtl/color/", (240, 170, 40)),
    ("rtl/video/", (60, 150, 230)),
    ("rtl/sdram/", (150, 80, 200)),
    ("rtl/host/", (60, 180, 90)),
    ("rtl/io/", (40, 40, 40)),
    ("rtl/clock/", (120, 120, 120)),
]
OTHER = (170, 170, 170)
BACKGROUND = (255, 255, 255)
SCALE = 4


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed")
    parser.add_argument("png")
    args = parser.parse_args()

    with open(args.routed) as handle:
        module = next(iter(json.load(handle)["modules"].values()))

    placed = []
    for cell in module["cells"].values():
        attributes = cell.get("attributes", {})
        match = re.match(r"X(\d+)/Y(\d+)/", attributes.get("NEXTPNR_BEL", ""))
        if match:
            source = attributes.get("src", "")
            colour = next((c for folder, c in COLOURS if folder in source), OTHER)
            placed.append((int(match.group(1)), int(match.group(2)), colour))
    if not placed:
        sys.exit(f"place_png: no placed cells in {args.routed}")

    columns = max(x for x, _, _ in placed) + 1
    rows = max(y for _, y, _ in placed) + 1
    pixels = [[BACKGROUND] * (columns * SCALE) for _ in range(rows * SCALE)]
    for x, y, colour in placed:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
    write_png(args.png, columns * SCALE, rows * SCALE, pixels)


if __name__ == "__main__":
    main()
