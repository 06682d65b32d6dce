# Density fill of a merged GDS
#
# Run as: klayout -b -r density_fill.py -rd input=IN.gds -rd output=OUT.gds
#         -rd top=CELL -rd def=FINAL.def [-rd hardened=CELL,CELL]

import re
import sys

import pya

layout = pya.Layout()
layout.read(input)
top_cell = layout.cell(top)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# Hardened blocks carry their own fill, so their shapes are never read
# and every layer under TopMetal2 keeps off them.
hardened = [name for name in globals().get("hardened", "").split(",") if name]


def flat(number, datatype):
    shapes = top_cell.begin_shapes_rec(layer(number, datatype))
    if hardened:
        shapes.unselect_cells(hardened)
    region = pya.Region(shapes)
    region.merge()
    return region


# Read the die from the DEF
die = None
units = 1000.0
for line in open(globals()["def"]):
    match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
    if match:
        units = float(match.group(1))
    match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
    if match:
        x0, y0, x1, y1 = (int(value) / units for value in match.groups())
        die = pya.Box(um(x0), um(y0), um(x1), um(y1))
        break
if die is None:
    sys.exit("density_fill: no DIEAREA in the DEF")
print(f"density_fill: die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um")

# Collect the outlines of every placed cell and block
# Vias are streamed as cells of their own, and are left out here.
cells = pya.Region()
blocks = pya.Region()
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name.startswith("FILL_"):
        continue
    if not name.startswith("sg13g2_"):
        blocks.insert(instance.bbox())
    cells.insert(instance.bbox())
cells.merge()
blocks.merge()
print(f"density_fill: {cells.count()} cell outlines, {blocks.count()} blocks")

# Keep the fill inside the die, off its edge
inside = pya.Region(die).sized(-um(2.0))


def fill(region, number, size_x, size_y, pitch_x, pitch_y, name):
    """Fill the region on a grid of pitch boxes, each wholly inside it, with
    one box on datatype 22 in the middle of each."""
    fill_cell = layout.create_cell(name)
    margin_x = (pitch_x - size_x) / 2.0
    margin_y = (pitch_y - size_y) / 2.0
    fill_cell.shapes(layer(number, 22)).insert(
        pya.Box(um(margin_x), um(margin_y), um(margin_x + size_x), um(margin_y + size_y)))
    top_cell.fill_region(region, fill_cell.cell_index(), pya.Box(0, 0, um(pitch_x), um(pitch_y)), None)
    added = 0
    for instance in top_cell.each_inst():
        if instance.cell_index == fill_cell.cell_index():
            added += instance.na * instance.nb if instance.is_regular_array() else 1
    print(f"density_fill: {name} {added} boxes, {added * size_x * size_y:.0f} um2")


# Fill Activ and GatPoly in the space that no cell or block covers
# Activ takes the even 20 um tiles and GatPoly the odd ones, so that the
# two fills never cross and form no device.
free = inside - cells.sized(um(1.5))
tiles = pya.Region()
tile = um(20.0)
for column in range(die.left // tile, die.right // tile + 1):
    for row in range(die.bottom // tile, die.top // tile + 1):
        if (column + row) % 2 == 0:
            tiles.insert(pya.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))
activ_area = (free & tiles).sized(-um(0.6))
poly_area = (free - tiles).sized(-um(1.2))
fill(activ_area, 1, 3.4, 3.4, 5.0, 5.0, "FILL_ACTIV")
fill(poly_area, 5, 5.0, 1.4, 7.0, 3.0, "FILL_GATPOLY")

# Fill each metal around its own shapes
# Below Metal5 the blocks are left alone, because their own metal and
# obstructions cover them.
metals = [
    (8, "Metal1", 2.0, 3.2, 0.6, False),
    (10, "Metal2", 2.0, 3.2, 0.6, False),
    (30, "Metal3", 2.0, 3.2, 0.6, False),
    (50, "Metal4", 2.0, 3.2, 0.6, False),
    (67, "Metal5", 2.0, 3.2, 0.6, True),
    (126, "TopMetal1", 6.0, 10.0, 3.2, True),
    (134, "TopMetal2", 6.0, 10.0, 3.2, True),
]
for number, name, size, pitch, space, over_blocks in metals:
    keep_out = flat(number, 0) + flat(number, 2) + flat(number, 4)
    allowed = inside - keep_out.sized(um(space))
    if not over_blocks or (hardened and name != "TopMetal2"):
        allowed -= blocks.sized(um(space))
    fill(allowed, number, size, size, pitch, pitch, f"FILL_{name.upper()}")

layout.write(output)
print(f"density_fill: wrote {output}")
