# Block RAM plan of the reorder banks
#
# Run by nextpnr-ecp5 --pre-place, which provides ctx.
import re

RAM_NAME = re.compile(r"banks\.gen_core\[(\d+)\]\.slice\.gen_bank\[(\d+)\]\.")
BANKS = 8
SUB_BANKS = 4
RAMS_PER_SUB_BANK = 4


# Find the block RAM sites
sites = {}
names = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        sites.setdefault(location.y, []).append(location.x)
        names[(location.x, location.y)] = bel
rows = sorted(sites)
columns = sorted(sites[rows[0]]) if rows else []
if any(sorted(sites[row]) != columns for row in rows):
    raise RuntimeError("bank_plan: block RAM rows differ in their columns")

# Two banks share a row, so each row gives the middle columns to them. The
# static placer scatters a bank's RAMs across the whole width otherwise, and
# the address and data nets of one sub-bank then cross the device.
banks_per_row = 2
row_count = BANKS // banks_per_row
width = banks_per_row * SUB_BANKS * RAMS_PER_SUB_BANK
if len(rows) < row_count or len(columns) < width:
    raise RuntimeError(f"bank_plan: {len(rows)} rows of {len(columns)} block RAMs cannot hold "
                       f"{BANKS} banks")
first = (len(columns) - width) // 2
window = columns[first:first + width]


# Collect the RAMs of every sub-bank
rams = {}
for name, cell in ctx.cells:
    if str(cell.type) != "DP16KD":
        continue
    match = RAM_NAME.search(name)
    if match:
        rams.setdefault((int(match.group(1)), int(match.group(2))), []).append(name)

expected = {(bank, sub) for bank in range(BANKS) for sub in range(SUB_BANKS)}
if set(rams) != expected or any(len(cells) != RAMS_PER_SUB_BANK for cells in rams.values()):
    found = {key: len(cells) for key, cells in sorted(rams.items())}
    raise RuntimeError(f"bank_plan: expected {RAMS_PER_SUB_BANK} RAMs in each of "
                       f"{BANKS} x {SUB_BANKS} sub-banks, found {found}")


# Fix each sub-bank to four neighbouring sites
# The RAMs are bound to sites rather than to regions, because the static
# placer does not spread cells within a region and never legalises them.
for (bank, sub), cells in sorted(rams.items()):
    row = rows[bank // banks_per_row]
    start = (bank % banks_per_row) * SUB_BANKS * RAMS_PER_SUB_BANK + sub * RAMS_PER_SUB_BANK
    chosen = window[start:start + RAMS_PER_SUB_BANK]
    for cell, column in zip(sorted(cells), chosen):
        ctx.cells[cell].setAttr("BEL", str(names[(column, row)]))
    print(f"bank_plan: bank {bank} sub-bank {sub}: X{chosen[0]}..{chosen[-1]} Y{row}")
