# Multiplier floorplan, run by nextpnr-ecp5 before placement (--pre-place)
#
# The LFE5U-85F has its 156 multipliers in three rows of 52 (y = 10, 34, 58).
# Left to the placer, an engine's 15 multipliers end up spread over all three
# rows and the engine is stretched across the die with them. So we fix each
# engine, and one seed unit, to a run of consecutive multipliers of one row.
# The logic around them is not constrained. The other seed unit takes the
# multipliers that are left at the right end of the rows.

ROWS = {
    10: ["engine[5].", "engine[6].", "seeding.g_unit[1]."],
    34: ["engine[1].", "engine[2].", "engine[3]."],
    58: ["engine[4].", "engine[7].", "engine[0]."],
}

# multiplier sites by row, left to right
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "MULT18X18D":
        loc = ctx.getBelLocation(bel)
        sites.setdefault(loc.y, []).append((loc.x, loc.z, bel))

multipliers = []
for name, cell in ctx.cells:
    if cell.type == "MULT18X18D":
        multipliers.append(name)

# one run per unit
fixed = 0
for row, prefixes in ROWS.items():
    if row not in sites:
        raise SystemExit("floorplan: no multiplier row at y = %d" % row)
    free = sorted(sites[row])
    used = 0
    for prefix in prefixes:
        cells = sorted(name for name in multipliers if name.startswith(prefix))
        if not cells or used + len(cells) > len(free):
            raise SystemExit("floorplan: %d multipliers of %s do not fit row %d" % (len(cells), prefix, row))
        for name in cells:
            ctx.cells[name].setAttr("BEL", free[used][2])
            used += 1
        fixed += len(cells)
        print("floorplan: %s %d multipliers in row %d, x %d to %d"
              % (prefix, len(cells), row, free[used - len(cells)][0], free[used - 1][0]))

print("floorplan: %d of %d multipliers fixed" % (fixed, len(multipliers)))
