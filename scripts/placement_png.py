#!/usr/bin/env python3
# ============================================================================
# placement_png.py
# Placement picture of a routed design
# ============================================================================
"""Draws every placed cell at its tile, coloured by the top-level block.

usage: placement_png.py ROUTED.json OUT.png
"""

import json
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

SCALE = 4
GRID = (127, 96)                         # LFE5U-85F tile columns and rows
BLOCKS = [
    ("g_channel[0]", (40, 110, 220)),    # channel A
    ("g_channel[1]", (220, 60, 50)),     # channel B
    ("u_host", (40, 160, 60)),           # bridge, register bus, fail log
    ("", (120, 120, 120)),               # clocking and the rest
]


def colour_of(name):
    for prefix, colour in BLOCKS:
        if prefix and prefix in name:
            return colour
    return BLOCKS[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3])
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 9))
    png += chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py ROUTED.json OUT.png")
    routed = json.loads(Path(sys.argv[1]).read_text())
    cells = routed["modules"]["top"]["cells"]
    places = []
    for name, data in cells.items():
        bel = data.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            places.append((int(match.group(1)), int(match.group(2)), colour_of(name)))
    if not places:
        sys.exit("no placed cells")
    width = max(GRID[0], max(p[0] for p in places) + 1) * SCALE
    height = max(GRID[1], max(p[1] for p in places) + 1) * SCALE
    pixels = bytearray([255] * (width * height * 3))
    tiles = {}
    for x, y, colour in places:
        tiles.setdefault((x, y), Counter())[colour] += 1
    for (x, y), counts in tiles.items():
        colour = counts.most_common(1)[0][0]
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    write_png(sys.argv[2], width, height, pixels)
    print(f"{len(places)} cells on {len(tiles)} tiles, {width}x{height} pixels")


if __name__ == "__main__":
    main()
