#!/usr/bin/env python3
"""Placement picture of a routed design

Reads the JSON that nextpnr writes with --write and draws one pixel block per
tile, coloured by the unit that owns most of the cells placed there.
"""

import argparse
import collections
import json
import re
import struct
import sys
import zlib

# unit colours, matched against the cell's hierarchical name in order
UNITS = [
    ("capture", re.compile(r"(^|[./])capture[./]"), (230, 159, 0)),
    ("parser", re.compile(r"parser"), (86, 180, 233)),
    ("bank", re.compile(r"bank"), (0, 158, 115)),
    ("merge", re.compile(r"merge"), (213, 94, 0)),
    ("trigger", re.compile(r"trigger"), (204, 121, 167)),
    ("record fifo", re.compile(r"record_fifo"), (240, 228, 66)),
    ("sdram", re.compile(r"sdram"), (0, 114, 178)),
    ("other", re.compile(r""), (150, 150, 150)),
]
BACKGROUND = (255, 255, 255)
GRID = (235, 235, 235)
SCALE = 4


def unit_of(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if pattern.search(name):
            return index
    return len(UNITS) - 1


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed_json")
    parser.add_argument("png")
    args = parser.parse_args()

    with open(args.routed_json) as handle:
        design = json.load(handle)

    # count cells per tile and unit
    tiles = collections.defaultdict(collections.Counter)
    placed = 0
    for module in design["modules"].values():
        for name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                continue
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            if not match:
                sys.exit(f"placement_png: cannot read bel {bel!r} of {name}")
            x, y = int(match.group(1)), int(match.group(2))
            tiles[(x, y)][unit_of(name)] += 1
            placed += 1
    if placed == 0:
        sys.exit("placement_png: no placed cells in the JSON (was it written after routing?)")

    width_tiles = max(x for x, _ in tiles) + 1
    height_tiles = max(y for _, y in tiles) + 1
    width, height = width_tiles * SCALE, height_tiles * SCALE
    pixels = bytearray(BACKGROUND * (width * height))

    # draw each tile in its majority unit's colour
    for (x, y), counts in tiles.items():
        colour = UNITS[counts.most_common(1)[0][0]][2]
        for dy in range(SCALE):
            for dx in range(SCALE):
                edge = dx == SCALE - 1 or dy == SCALE - 1
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(GRID if edge else colour)

    write_png(args.png, width, height, pixels)
    totals = collections.Counter()
    for counts in tiles.values():
        totals.update(counts)
    print(f"placement_png: {placed} cells on {len(tiles)} tiles, {width}x{height} pixels")
    for index, (unit, _, colour) in enumerate(UNITS):
        if totals[index]:
            print(f"  {unit:12s} rgb{colour} {totals[index]} cells")


if __name__ == "__main__":
    main()
