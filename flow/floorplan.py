# Floorplan of the triplicated copies
#
# Run by nextpnr-ecp5 --pre-place, which provides ctx, after flow/bank_plan.py,
# and again by --pre-route.
import itertools
import json
import math
import os
import re

COPY = re.compile(r"(?:^|\.)(?:gen_(?:\w+_)?copy(?:_\w+)?\[([012])\]|copy([012]))(?=\.)")
INDEX = re.compile(r"\[(\d+)\]")
UTILISATION = (0.60, 0.70, 0.80, 0.90)
ASPECTS = ((0.5, 1.0, 2.0), (0.25, 4.0), (0.125, 8.0))
FIX_FLOPS = os.environ.get("FLOORPLAN_FIX_FLOPS", "0") == "1"
CELLS_PER_TILE = 8
BANKS = 8
BANK_COLUMNS = 32


# Find the device grid and the bank RAM rows
grid_x = grid_y = 0
ram_sites = {}
logic_tiles = set()
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    grid_x = max(grid_x, location.x)
    grid_y = max(grid_y, location.y)
    if ctx.getBelType(bel) == "DP16KD":
        ram_sites.setdefault(location.y, set()).add(location.x)
    elif ctx.getBelType(bel) == "TRELLIS_FF":
        logic_tiles.add((location.x, location.y))
ram_rows = sorted(ram_sites)
if not ram_rows:
    raise RuntimeError("floorplan: no block RAM rows found")

# The banks take the middle RAM columns of every row, two banks a row, as in
# flow/bank_plan.py.
columns = sorted(ram_sites[ram_rows[0]])
first = (len(columns) - BANK_COLUMNS) // 2
bank_left, bank_right = columns[first], columns[first + BANK_COLUMNS - 1]
bank_middle = (bank_left + bank_right) / 2


def bank_place(bank):
    row = ram_rows[min(bank // 2, len(ram_rows) - 1)]
    half = (bank_right - bank_left) / 2
    x = bank_left + half * (bank % 2) + half / 2
    return x, row + (2 if row < grid_y / 2 else -2)


# The merge reads every bank head, so its copies sit in the rows between the
# two middle RAM rows, where the read side of banks 2 to 5 faces them and
# banks 0, 1, 6 and 7 are one RAM row further. An area across three bands of
# rows, which let the copies be packed more loosely, kept the static placer's
# legaliser busy for over 50 minutes on every seed.
middle = len(ram_rows) // 2
merge_area = (bank_left, ram_rows[middle - 1] + 1, bank_right, ram_rows[middle] - 1)


# Unit keywords and their target centres (fractions of the grid), from the
# floorplan of the architecture. The first path level that matches names the unit.
PLACES = [
    (("sdram",), (0.90, 0.50)),
    (("records", "record_fifo"), (0.84, 0.50)),
    (("capture", "trace", "deformat", "lane"), (0.06, 0.58)),
    (("parser",), (0.20, 0.30)),
    (("bank",), None),
    (("merge",), None),
    (("trigger", "filter"), (0.80, 0.70)),
    (("host", "eth", "mac", "udp"), (0.15, 0.10)),
    (("supervisor", "register"), (0.35, 0.10)),
]


def unit_of(prefix):
    """Unit path of a group of copies and the centre its regions are placed around."""
    parts = [p for p in prefix.split(".") if p]
    for depth, part in enumerate(parts):
        for words, place in PLACES:
            if not any(word in part.lower() for word in words):
                continue
            unit = ".".join(parts[:depth + 1])
            if words == ("bank",):
                core = next((INDEX.search(p) for p in parts[depth + 1:] if p.startswith("gen_core")), None)
                if core:
                    return unit + "." + parts[depth + 1], bank_place(int(core.group(1)))
                return unit, (bank_middle, ram_rows[middle])
            if words == ("merge",):
                return unit, ((merge_area[0] + merge_area[2]) / 2, (merge_area[1] + merge_area[3]) / 2)
            return unit, (place[0] * grid_x, place[1] * grid_y)
    unit = ".".join(parts[:2]) if parts[:1] == ["core"] else ".".join(parts[:1]) or "top"
    return unit, (0.50 * grid_x, 0.30 * grid_y)


# Collect every copy's cells
# A copy is everything below its copy level: the register copy, its voter and
# the next-state logic instantiated beside it. The groups of one unit share
# its three regions, copy k of every group in region k, because a copy of one
# group is often written from the same copy of another.
copies = {}
for item in ctx.cells:
    name, cell = str(item.first), item.second
    matches = list(COPY.finditer(name))
    if not matches:
        continue
    last = matches[-1]
    index = int(last.group(1) if last.group(1) is not None else last.group(2))
    group = name[:last.start()] + name[last.start():last.end()].replace(f"[{index}]", "[*]").replace(
        f"copy{index}", "copy*")
    copies.setdefault(unit_of(group)[0], ([], [], []))[index].append(name)


def mode(cell):
    return str(cell.params["MODE"]) if "MODE" in cell.params else ""


def chain_of(name):
    """All carry cells linked to this one through their carry nets."""
    # Follow only FCO-to-FCI links, since a constant carry input net joins
    # the first cells of many unrelated chains.
    seen, stack = {name}, [name]
    while stack:
        cell = ctx.cells[stack.pop()]
        linked = []
        if "FCI" in cell.ports and cell.ports["FCI"].net is not None:
            driver = cell.ports["FCI"].net.driver
            if driver.cell is not None and str(driver.port) == "FCO":
                linked.append(driver.cell)
        if "FCO" in cell.ports and cell.ports["FCO"].net is not None:
            # pybind iterators only work in a plain loop
            for user in cell.ports["FCO"].net.users:
                if str(user.port) == "FCI":
                    linked.append(user.cell)
        for other in linked:
            other_name = str(other.name)
            if other_name not in seen and mode(other) == "CCU2":
                seen.add(other_name)
                stack.append(other_name)
    return seen


def restore():
    """Move every bound cell that placement left outside its region back into it."""
    regions = json.load(open(os.environ["FLOORPLAN_REGIONS"]))
    by_tile = {}
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        by_tile.setdefault((location.x, location.y), []).append(bel)
    moved = stuck = 0
    for region in regions.values():
        x0, y0, x1, y1 = region["box"]
        for name in region["cells"]:
            cell = ctx.cells[name]
            here = ctx.getBelLocation(cell.bel)
            if x0 <= here.x <= x1 and y0 <= here.y <= y1:
                continue

            # try the free sites of the region nearest to where the cell is
            tiles = sorted(((x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)),
                           key=lambda t: abs(t[0] - here.x) + abs(t[1] - here.y))
            old, strength = cell.bel, cell.belStrength
            done = False
            for tile in tiles:
                for bel in by_tile.get(tile, ()):
                    if not ctx.isValidBelForCellType(cell.type, bel) or not ctx.checkBelAvail(bel):
                        continue
                    ctx.unbindBel(old)
                    ctx.bindBel(bel, cell, strength)
                    if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old, False):
                        done = True
                        break
                    ctx.unbindBel(bel)
                    ctx.bindBel(old, cell, strength)
                if done:
                    break
            moved += done
            stuck += not done
    print(f"floorplan: {moved} cells moved back into their regions, {stuck} could not be")


placed = any(ctx.cells[names[0]].bel is not None
             for members in copies.values() for names in members if names)
# The placer's refinement swaps a cell out of its region when another cell
# takes its site, because it checks only the moving cell's region. Run again
# before routing, this script puts such cells back.
if placed:
    restore()
else:
    # Keep a carry chain whole: bind it only where every cell of it belongs to
    # one copy, and leave a flip-flop fed by an unbound chain free too, since it
    # is clustered with the chain.
    owner = {}
    for group, members in copies.items():
        for index, names in enumerate(members):
            for name in names:
                owner[name] = (group, index)
    bound = {}
    skipped = 0
    for name, (group, index) in owner.items():
        cell = ctx.cells[name]
        if mode(cell) == "CCU2":
            if all(owner.get(other) == (group, index) for other in chain_of(name)):
                bound[name] = (group, index)
            else:
                skipped += 1
    for name, (group, index) in owner.items():
        cell = ctx.cells[name]
        if mode(cell) == "CCU2":
            continue
        if str(cell.type) == "TRELLIS_FF" and "DI" in cell.ports and cell.ports["DI"].net is not None:
            driver = cell.ports["DI"].net.driver.cell
            if driver is not None and mode(driver) == "CCU2" and bound.get(str(driver.name)) != (group, index):
                skipped += 1
                continue
        bound[name] = (group, index)
    print(f"floorplan: {len(copies)} groups of copies, {len(bound)} cells bound, "
          f"{skipped} carry cells and their flip-flops left free")


    # Reserve rectangles on a tile map so that no two regions overlap
    taken = [[0] * (grid_y + 1) for _ in range(grid_x + 1)]
    summed = [[0] * (grid_y + 2) for _ in range(grid_x + 2)]


    def update_sums():
        for x in range(grid_x + 1):
            for y in range(grid_y + 1):
                summed[x + 1][y + 1] = taken[x][y] + summed[x][y + 1] + summed[x + 1][y] - summed[x][y]


    def free(x0, y0, x1, y1, area=None):
        limits = area or (2, 2, grid_x - 2, grid_y - 2)
        if x0 < limits[0] or y0 < limits[1] or x1 > limits[2] or y1 > limits[3]:
            return False
        used = summed[x1 + 1][y1 + 1] - summed[x0][y1 + 1] - summed[x1 + 1][y0] + summed[x0][y0]
        return used == 0


    def reserve(x0, y0, x1, y1):
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                taken[x][y] = 1
        update_sums()


    update_sums()

    # count the logic tiles of a rectangle, since RAM rows and a few others hold none
    logic_sums = [[0] * (grid_y + 2) for _ in range(grid_x + 2)]
    for x in range(grid_x + 1):
        for y in range(grid_y + 1):
            logic_sums[x + 1][y + 1] = ((x, y) in logic_tiles) + logic_sums[x][y + 1] + logic_sums[x + 1][y] - \
                logic_sums[x][y]


    def capacity(x0, y0, x1, y1):
        tiles = logic_sums[x1 + 1][y1 + 1] - logic_sums[x0][y1 + 1] - logic_sums[x1 + 1][y0] + logic_sums[x0][y0]
        return tiles * CELLS_PER_TILE


    def shapes(tiles, aspects, height=None):
        """Region sizes of the given aspect ratios, or of a fixed height."""
        if height:
            yield max(2, math.ceil(tiles / height)), height
            return
        # allow for the RAM rows that a region may cross, which hold no logic
        for aspect, scale in itertools.product(aspects, (1.0, 1.15, 1.3)):
            width = max(2, math.ceil(math.sqrt(tiles * scale * aspect)))
            yield width, max(2, math.ceil(tiles * scale / width))


    def place_row(centre_x, centre_y, widths, height, needed, area=None):
        """Search outwards from the centre for room for three regions side by side."""
        total = sum(widths)
        for radius in range(0, max(grid_x, grid_y)):
            for dx in range(-radius, radius + 1):
                for dy in (-radius, radius) if abs(dx) != radius else range(-radius, radius + 1):
                    x0 = int(centre_x - total / 2) + dx
                    y0 = int(centre_y - height / 2) + dy
                    if not free(x0, y0, x0 + total - 1, y0 + height - 1, area):
                        continue
                    lefts = [x0 + sum(widths[:k]) for k in range(3)]
                    if all(capacity(left, y0, left + widths[k] - 1, y0 + height - 1) >= needed[k]
                           for k, left in enumerate(lefts)):
                        return x0, y0
        return None

    def place_column(centre_x, centre_y, width, heights, needed):
        """Search outwards from the centre for room for three regions one above the other."""
        total = sum(heights)
        for radius in range(0, max(grid_x, grid_y)):
            for dx in range(-radius, radius + 1):
                for dy in (-radius, radius) if abs(dx) != radius else range(-radius, radius + 1):
                    x0 = int(centre_x - width / 2) + dx
                    y0 = int(centre_y - total / 2) + dy
                    if not free(x0, y0, x0 + width - 1, y0 + total - 1):
                        continue
                    tops = [y0 + sum(heights[:k]) for k in range(3)]
                    if all(capacity(x0, top, x0 + width - 1, top + heights[k] - 1) >= needed[k]
                           for k, top in enumerate(tops)):
                        return x0, y0
        return None

    def spread(boxes):
        """Distance between the centres of the first and last copy's regions."""
        first, last = boxes[0], boxes[-1]
        return abs(first[0] + first[2] - last[0] - last[2]) / 2 + abs(first[1] + first[3] - last[1] - last[3]) / 2

    def distance(boxes, x, y):
        left, top = boxes[0][0], boxes[0][1]
        right, bottom = boxes[-1][2], boxes[-1][3]
        return abs((left + right) / 2 - x) + abs((top + bottom) / 2 - y)


    # Constrain each copy to its own region
    # The merge's control copies go first, into the merge area, and every other
    # group searches outwards from its unit's centre for room left over.
    # A distributed RAM takes the whole logic tile of its write port.
    def size(names):
        kinds = [str(ctx.cells[n].type) for n in names]
        flops = kinds.count("TRELLIS_FF")
        rams = kinds.count("TRELLIS_RAMW")
        return max(len(kinds) - flops - rams, flops, rams * CELLS_PER_TILE)

    # A carry chain runs across the tiles of one row, eight carry cells a tile.
    chain_tiles = {}
    for name, key in bound.items():
        if mode(ctx.cells[name]) == "CCU2":
            span = math.ceil(len(chain_of(name)) / CELLS_PER_TILE) + 1
            chain_tiles[key] = max(chain_tiles.get(key, 0), span)


    # Fixing each copy's flip-flops on sites spread over its region
    # (FLOORPLAN_FIX_FLOPS=1) pulls the copy's logic into the region before the
    # static placer's legaliser runs, but it ignores where the flip-flops'
    # logic wants to be. On the 80% image of the size cuts it gave 904,000
    # wires and a trace_clk estimate of 50 MHz after placement, against
    # 798,000 and 122 MHz with the regions alone, and legalising took
    # minutes, not hours, so the flip-flops are left free by default.
    from nextpnrpy_ecp5 import STRENGTH_USER

    # Sites by tile, and the LUT site that pairs with each flip-flop site
    # (SLICEA.FF0 with SLICEA.K0), since the packer keeps a flip-flop with the
    # LUT that drives it.
    flop_sites = {}
    lut_site = {}
    luts = {}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in ("TRELLIS_FF", "TRELLIS_COMB"):
            location = ctx.getBelLocation(bel)
            site = str(bel)
            if kind == "TRELLIS_FF":
                flop_sites.setdefault((location.x, location.y), []).append(bel)
            else:
                luts[site] = bel
    for sites in flop_sites.values():
        for bel in sites:
            lut_site[str(bel)] = luts.get(str(bel).replace(".FF", ".K"))

    def flop_fanout(net):
        count = 0
        for user in net.users:
            if str(user.cell.type) == "TRELLIS_FF":
                count += 1
        return count

    def fix_flops(names, x0, y0, x1, y1, loose):
        key = owner.get(names[0]) if names else None
        flops = []
        for name in names:
            cell = ctx.cells[name]
            if str(cell.type) != "TRELLIS_FF":
                continue
            net = cell.ports["DI"].net if "DI" in cell.ports else None
            driver = net.driver.cell if net is not None else None

            # Fix a flip-flop alone, or with its LUT when the LUT is the copy's
            # own and feeds no other flip-flop, since the packer pairs such a
            # LUT with one of its flip-flops and the legaliser cannot move a
            # pair whose two halves are fixed apart.
            if driver is None or str(driver.type) != "TRELLIS_COMB":
                flops.append((cell, None))
            elif owner.get(str(driver.name)) != key:
                loose.append(name)
            elif mode(driver) in ("", "LOGIC") and flop_fanout(net) == 1 and driver.bel is None:
                flops.append((cell, driver))
        tiles = [(x, y) for y in range(y0, y1 + 1) for x in range(x0, x1 + 1) if (x, y) in flop_sites]
        if not flops or not tiles or not FIX_FLOPS:
            return 0
        quota = math.ceil(len(flops) / len(tiles))
        count = math.ceil(len(flops) / quota)
        spread = [tiles[k * len(tiles) // count] for k in range(count)]
        fixed = 0
        pending = list(flops)
        for tile in spread + tiles:
            taken_here = 0
            for bel in flop_sites[tile]:
                if not pending or taken_here >= quota:
                    break
                lut = lut_site.get(str(bel))
                cell, driver = pending[-1]
                if not ctx.checkBelAvail(bel) or (driver is not None and (lut is None or not ctx.checkBelAvail(lut))):
                    continue
                ctx.bindBel(bel, cell, STRENGTH_USER)
                if driver is not None:
                    ctx.bindBel(lut, driver, STRENGTH_USER)
                if ctx.isBelLocationValid(bel, False) and (driver is None or ctx.isBelLocationValid(lut, False)):
                    pending.pop()
                    taken_here += 1
                    fixed += 1
                else:
                    ctx.unbindBel(bel)
                    if driver is not None:
                        ctx.unbindBel(lut)
        return fixed

    regions = {}
    order = sorted(copies, key=lambda g: (not g.endswith("merge"), -max(size(c) for c in copies[g])))
    for group in order:
        members = [[n for n in names if n in bound] for names in copies[group]]
        unit, (centre_x, centre_y) = unit_of(group)
        in_merge = group.endswith("merge")
        area = merge_area if in_merge else None
        height = merge_area[3] - merge_area[1] + 1 if in_merge else None
        found = None

        # Loosen the packing before giving up, since a full device leaves little
        # room, and try flat or tall regions only when no compact one fits at
        # any packing, because a long strip stretches the copy's own paths.
        for aspects, utilisation in itertools.product(ASPECTS, UTILISATION):
            needed = [size(names) / utilisation for names in members]
            tiles = [max(4, math.ceil(n / CELLS_PER_TILE)) for n in needed]
            for width, region_height in shapes(max(tiles), aspects, height):
                if height:
                    rows = capacity(int(centre_x), merge_area[1], int(centre_x), merge_area[3]) // CELLS_PER_TILE
                    widths = [max(2, math.ceil(n / CELLS_PER_TILE / max(1, rows))) for n in needed]
                else:
                    widths = [width] * 3
                widths = [max(w, chain_tiles.get((group, k), 0)) for k, w in enumerate(widths)]

                # try the three regions side by side, and one above the other
                # away from the merge, keeping whichever lies nearer the centre
                options = []
                origin = place_row(centre_x, centre_y, widths, region_height, needed, area)
                if origin:
                    lefts = [origin[0] + sum(widths[:k]) for k in range(3)]
                    options.append([(lefts[k], origin[1], lefts[k] + widths[k] - 1, origin[1] + region_height - 1)
                                    for k in range(3)])
                if not height:
                    column = place_column(centre_x, centre_y, widths[0], [region_height] * 3, needed)
                    if column:
                        options.append([(column[0], column[1] + k * region_height, column[0] + widths[0] - 1,
                                          column[1] + (k + 1) * region_height - 1) for k in range(3)])
                # keep the copies close to each other as well as to the unit's centre
                if options:
                    found = min(options, key=lambda boxes: distance(boxes, centre_x, centre_y) + spread(boxes))
                    break
            if found:
                break
        if found is None:
            raise RuntimeError(f"floorplan: no room for the copies of {group} ({[len(m) for m in members]} cells)")
        reserve(found[0][0], found[0][1], found[-1][2], found[-1][3])
        for index, names in enumerate(members):
            region = f"{group}.region{index}"
            left, y0, right, bottom = found[index]
            region_height = bottom - y0 + 1
            ctx.createRectangularRegion(region, left, y0, right, y0 + region_height - 1)
            loose = []
            fixed = fix_flops(names, left, y0, right, y0 + region_height - 1, loose)

            # A flip-flop fed by a LUT of another copy or of shared logic can be
            # neither fixed with its LUT nor legalised in reasonable time, so it
            # is left free and the placement check reports it.
            kept = [name for name in names if name not in set(loose)]
            for name in kept:
                ctx.constrainCellToRegion(name, region)
            regions[region] = {"group": group, "copy": index, "box": [left, y0, right, y0 + region_height - 1],
                               "cells": kept, "free": loose}
            print(f"floorplan: {region}: {len(kept)} cells in X{left}..{right} Y{y0}..{y0 + region_height - 1}, "
                  f"{fixed} flip-flops fixed, {len(loose)} fed by shared logic left free")

    # write the regions for the placement picture and its check
    if os.environ.get("FLOORPLAN_REGIONS"):
        with open(os.environ["FLOORPLAN_REGIONS"], "w") as handle:
            json.dump(regions, handle)
