# Floorplan of the triplicated copies
#
# Run by nextpnr-ecp5 --pre-place, which provides ctx. Every flip-flop under a
# copy0, copy1, copy2 or gen_copy[k] hierarchy level goes into the region of
# its copy.
# The three regions of a unit are adjacent and never overlap another region.
import math
import re

COPY = re.compile(r"(?:^|\.)(?:gen_(?:\w+_)?copy(?:_\w+)?\[([012])\]|copy([012]))(?=\.|$)")
INDEX = re.compile(r"\[(\d+)\]|(\d+)$")
SLACK = (2.0, 1.5, 1.1)
CELLS_PER_TILE = 8


# Find the device grid and the block RAM rows
grid_x = grid_y = 0
ebr_rows = set()
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    grid_x = max(grid_x, location.x)
    grid_y = max(grid_y, location.y)
    if ctx.getBelType(bel) == "DP16KD":
        ebr_rows.add(location.y)
ebr_rows = sorted(ebr_rows)
middle_row = ebr_rows[len(ebr_rows) // 2] if ebr_rows else grid_y // 2


# Unit keywords and their target centres (fractions of the grid), from the
# architecture's floorplan. The first path level that matches names the unit.
PLACES = [
    (("sdram",), (0.90, 0.50)),
    (("records", "record_fifo"), (0.84, 0.50)),
    (("capture", "trace", "deformat", "lane"), (0.06, 0.58)),
    (("parser",), None),
    (("bank",), None),
    (("merge",), (0.50, 0.50)),
    (("trigger", "filter"), (0.70, 0.50)),
    (("host", "eth", "mac", "udp"), (0.15, 0.10)),
    (("supervisor", "register"), (0.35, 0.10)),
]


def unit_of(prefix):
    """Path of the unit that holds a triplicated group, and its target centre."""
    parts = [p for p in prefix.split(".") if p]
    index = 0
    for depth, part in enumerate(parts):
        match = INDEX.search(part)
        if match and match.group(1):
            index = int(match.group(1))
        for words, place in PLACES:
            if any(word in part.lower() for word in words):
                unit = ".".join(parts[:depth + 1])
                if words == ("parser",):
                    return unit, ((0.14 + 0.10 * index) * grid_x, middle_row - 6)
                if words == ("bank",):
                    return unit, ((0.14 + 0.10 * index) * grid_x, middle_row + 2)
                return unit, (place[0] * grid_x, place[1] * grid_y)
    unit = ".".join(parts[:2]) if parts[:1] == ["core"] else ".".join(parts[:1]) or "top"
    return unit, (0.50 * grid_x, 0.30 * grid_y)


# Collect the copies of every unit
groups = {}
centres = {}
for name, cell in ctx.cells:
    # Only the copies' flip-flops are bound to regions. Their logic may hold
    # carry chains, whose cells are clustered with cells that carry no
    # hierarchy name, and a partly bound chain cannot be legalised.
    if str(cell.type) != "TRELLIS_FF":
        continue
    # a flip-flop fed by a carry output is clustered with its chain
    data = cell.ports["DI"].net if "DI" in cell.ports else None
    driver = data.driver.cell if data is not None and data.driver is not None else None
    if driver is not None and "MODE" in driver.params and str(driver.params["MODE"]) == "CCU2":
        continue
    matches = list(COPY.finditer(name))
    if not matches:
        continue
    last = matches[-1]
    copy = int(last.group(1) or last.group(2))
    unit, centre = unit_of(name[:last.start()])
    groups.setdefault(unit, ([], [], []))[copy].append(name)
    centres[unit] = centre

if not groups:
    print("floorplan: no triplicated cells found")


# Reserve rectangles on a tile map so that no two regions overlap
taken = [[0] * (grid_y + 1) for _ in range(grid_x + 1)]
summed = [[0] * (grid_y + 2) for _ in range(grid_x + 2)]


def update_sums():
    for x in range(grid_x + 1):
        for y in range(grid_y + 1):
            summed[x + 1][y + 1] = taken[x][y] + summed[x][y + 1] + summed[x + 1][y] - summed[x][y]


def free(x0, y0, x1, y1):
    if x0 < 1 or y0 < 1 or x1 > grid_x - 1 or y1 > grid_y - 1:
        return False
    used = summed[x1 + 1][y1 + 1] - summed[x0][y1 + 1] - summed[x1 + 1][y0] + summed[x0][y0]
    return used == 0


def reserve(x0, y0, x1, y1):
    for x in range(x0, x1 + 1):
        for y in range(y0, y1 + 1):
            taken[x][y] = 1
    update_sums()


def shapes(tiles):
    """Region sizes near a square first, then flatter and taller ones."""
    for aspect in (1.0, 0.5, 2.0, 0.25, 4.0, 0.125, 8.0):
        width = max(2, math.ceil(math.sqrt(tiles * aspect)))
        yield width, max(2, math.ceil(tiles / width))


def place_strip(centre_x, centre_y, width, height, across):
    """Search outwards from the anchor for room for three regions in a row or a column."""
    total_x, total_y = (3 * width, height) if across else (width, 3 * height)
    for radius in range(0, max(grid_x, grid_y)):
        for dx in range(-radius, radius + 1):
            for dy in (-radius, radius) if abs(dx) != radius else range(-radius, radius + 1):
                x0 = int(centre_x - total_x / 2) + dx
                y0 = int(centre_y - total_y / 2) + dy
                if free(x0, y0, x0 + total_x - 1, y0 + total_y - 1):
                    return x0, y0
    return None


# Constrain each copy to its own region
for unit in sorted(groups, key=lambda u: -max(len(c) for c in groups[u])):
    copies = groups[unit]
    size = max(len(c) for c in copies)
    centre_x, centre_y = centres[unit]
    found = None

    # shrink the margin before giving up, since a full device leaves little room
    for slack in SLACK:
        tiles = max(4, math.ceil(slack * size / CELLS_PER_TILE))
        for width, height in shapes(tiles):
            for across in (True, False):
                origin = place_strip(centre_x, centre_y, width, height, across)
                if origin:
                    found = origin, width, height, across
                    break
            if found:
                break
        if found:
            break
    if found is None:
        raise RuntimeError(f"floorplan: no room for the copies of {unit} ({size} cells each)")
    (x0, y0), width, height, across = found
    reserve(x0, y0, x0 + (3 if across else 1) * width - 1, y0 + (1 if across else 3) * height - 1)
    for copy, cells in enumerate(copies):
        region = f"{unit}.copy{copy}"
        left = x0 + copy * width if across else x0
        bottom = y0 if across else y0 + copy * height
        ctx.createRectangularRegion(region, left, bottom, left + width - 1, bottom + height - 1)
        for cell in cells:
            ctx.constrainCellToRegion(cell, region)
        print(f"floorplan: {region}: {len(cells)} cells in X{left}..{left + width - 1} "
              f"Y{bottom}..{bottom + height - 1}")
