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

# The accept line is sampled by a fabric register (line_sync in the decoder),
# and its pin-to-register delay is held to accept_path of flow/io_budget.tsv.
# The placer does not see that budget, so we put the register that the pin's
# input buffer feeds on the flip-flop site nearest the pin.
ACCEPT_PIN = "accept_p$tr_io"

def bel_xy(name):
    loc = ctx.getBelLocation(name)
    return loc.x, loc.y

if ACCEPT_PIN not in ctx.cells:
    raise SystemExit("floorplan: no cell %s for the accept pin" % ACCEPT_PIN)
pin_cell = ctx.cells[ACCEPT_PIN]
if "BEL" not in pin_cell.attrs:
    raise SystemExit("floorplan: the accept pin cell has no site")
pin_x, pin_y = bel_xy(pin_cell.attrs["BEL"])
pin_net = pin_cell.ports["O"].net
if pin_net is None:
    raise SystemExit("floorplan: the accept pin drives no net")
users = []
for name, cell in ctx.cells:
    for port, ref in cell.ports:
        if name != ACCEPT_PIN and ref.net is not None and ref.net.name == pin_net.name:
            users.append((name, cell.type))
registers = [name for name, kind in users if kind == "TRELLIS_FF"]
if len(registers) != 1 or len(users) != 1:
    raise SystemExit("floorplan: the accept pin must feed one register, it feeds %d cells, %d registers"
                     % (len(users), len(registers)))
# nearest flip-flop site, and of the sites at one distance the lowest name
best = None
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "TRELLIS_FF":
        continue
    x, y = bel_xy(bel)
    key = (abs(x - pin_x) + abs(y - pin_y), bel)
    if best is None or key < best:
        best = key
ctx.cells[registers[0]].setAttr("BEL", best[1])
print("floorplan: accept register %s at %s, %d tiles from the pin at %s"
      % (registers[0], best[1], best[0], pin_cell.attrs["BEL"]))
