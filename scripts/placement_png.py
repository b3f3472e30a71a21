#!/usr/bin/env python3
"""Placement picture of a routed design

Reads the JSON that nextpnr writes with --write and draws one pixel block per
tile, coloured by the unit that owns most of the cells placed there, with the
outline of every copy's region when the regions are given.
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
OUTLINES = [(0, 0, 0), (90, 90, 90), (120, 0, 160)]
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


def check_regions(regions, location):
    """Problems with the copies' regions: overlaps, empty copies and cells placed outside."""
    problems = []
    boxes = sorted(regions.items())
    for index, (name, region) in enumerate(boxes):
        x0, y0, x1, y1 = region["box"]
        for other, second in boxes[index + 1:]:
            a0, b0, a1, b1 = second["box"]
            if x0 <= a1 and a0 <= x1 and y0 <= b1 and b0 <= y1:
                problems.append(f"regions {name} and {other} overlap")
        if not region["cells"]:
            problems.append(f"region {name} holds no cells")
        if region.get("free"):
            problems.append(f"region {name}: {len(region['free'])} flip-flops left free because their "
                            f"next-state logic is shared, {region['free'][0]} among them")
        outside = [c for c in region["cells"] if c not in location or
                   not (x0 <= location[c][0] <= x1 and y0 <= location[c][1] <= y1)]
        if outside:
            problems.append(f"region {name}: {len(outside)} of {len(region['cells'])} cells placed outside, "
                            f"{outside[0]} among them")
    groups = collections.defaultdict(set)
    for region in regions.values():
        groups[region["group"]].add(region["copy"])
    for group, found in sorted(groups.items()):
        if found != {0, 1, 2}:
            problems.append(f"{group}: regions for copies {sorted(found)}, expected 0, 1 and 2")
    return problems, len(groups)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--regions", help="regions written by flow/floorplan.py, drawn and checked")
    args = parser.parse_args()

    with open(args.routed_json) as handle:
        design = json.load(handle)

    # count cells per tile and unit
    tiles = collections.defaultdict(collections.Counter)
    location = {}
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
            location[name] = (x, y)
            placed += 1
    if placed == 0:
        sys.exit("placement_png: no placed cells in the JSON (was it written after routing?)")
    regions = {}
    if args.regions:
        try:
            with open(args.regions) as handle:
                regions = json.load(handle)
        except (OSError, ValueError) as error:
            sys.exit(f"placement_png: cannot read the regions: {error}")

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

    # outline every region, copy 0 black, copy 1 dark grey and copy 2 purple
    for region in regions.values():
        x0, y0, x1, y1 = (value * SCALE for value in region["box"])
        x1, y1 = x1 + SCALE - 1, y1 + SCALE - 1
        colour = bytes(OUTLINES[region["copy"] % len(OUTLINES)])
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                if (x in (x0, x1) or y in (y0, y1)) and x < width and y < height:
                    offset = (y * width + x) * 3
                    pixels[offset:offset + 3] = colour

    write_png(args.png, width, height, pixels)
    totals = collections.Counter()
    for counts in tiles.values():
        totals.update(counts)
    print(f"placement_png: {placed} cells on {len(tiles)} tiles, {width}x{height} pixels")
    for index, (unit, _, colour) in enumerate(UNITS):
        if totals[index]:
            print(f"  {unit:12s} rgb{colour} {totals[index]} cells")

    # confirm that every copy sits in its own region
    if args.regions:
        problems, groups = check_regions(regions, location)
        bound = sum(len(r["cells"]) for r in regions.values())
        print(f"placement_png: {len(regions)} regions for {groups} groups of copies, {bound} cells bound")
        for problem in problems:
            print(f"placement_png: {problem}")
        if problems or not regions:
            print(f"placement_png: copies not in separate regions ({len(problems)} problems)")
            return 1
        print("placement_png: every bound cell is inside its copy's region")
    return 0


if __name__ == "__main__":
    sys.exit(main())
