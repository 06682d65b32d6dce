# Density fill of a merged GDS
#
# Run as: klayout -b -r density_fill.py -rd input=IN.gds -rd output=OUT.gds
#         -rd top=CELL -rd def=FINAL.def [-rd hardened=CELL,CELL]
#         [-rd topmetal2_rows=PITCH,OFFSET,HEIGHT]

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
    for name in hardened:
        shapes.unselect_cells(name)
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


def fill_passes(region, number, sizes, space, name):
    """Fill the region with boxes of each size (x, y) in turn, largest
    first, each pass in what the earlier ones left, all at least space apart."""
    for size_x, size_y in sizes:
        shape = f"{round(size_x * 100)}" if size_x == size_y else f"{round(size_x * 100)}x{round(size_y * 100)}"
        fill(region, number, size_x, size_y, size_x + space, size_y + space, f"{name}_{shape}")
        placed = pya.Region(top_cell.begin_shapes_rec(layer(number, 22)))
        region = region - placed.sized(um(space))


# Fill Activ in the space that no cell or block covers, GatPoly in the rest
# Activ comes first because the kit's Activ density minimum is the harder
# to reach, and GatPoly keeps its rule space of 1.1 um from the Activ fill.
free = inside - cells.sized(um(1.5))
fill_passes(free.sized(-um(0.6)), 1, ((3.4, 3.4), (1.4, 1.4)), 1.6, "FILL_ACTIV")
activ_fill = pya.Region(top_cell.begin_shapes_rec(layer(1, 22)))
fill(free.sized(-um(1.2)) - activ_fill.sized(um(1.2)), 5, 5.0, 1.4, 7.0, 3.0, "FILL_GATPOLY")

# Fill each metal around its own shapes
# Below Metal5 the blocks are left alone, because their own metal and
# obstructions cover them. The boxes keep 0.42 um from each other and from
# other metal (MFil.b, MFil.c), and are at least 1 um wide (MFil.a1) and at
# most 5 um long (MFil.a2). The gaps between the routes hold most of the
# free area and run along each layer's routing direction, so after squares
# of 5 um come bars of 5 x 2, squares of 2, bars of 5 x 1 and 2 x 1 along
# that direction, and squares of 1 um: Metal2 needs them to reach the kit's
# 35%. Metal5 takes squares alone, because in a trial fill of the
# partition the bars took its Metal5 to 59.4%, against the kit's maximum
# of 60%.
def bars(direction):
    """Fill sizes (x, y) of squares and of bars along the direction."""
    along = (lambda length, width: (length, width)) if direction == "H" else (lambda length, width: (width, length))
    return ((5.0, 5.0), along(5.0, 2.0), (2.0, 2.0), along(5.0, 1.0), along(2.0, 1.0), (1.0, 1.0))


metals = [
    (8, "Metal1", bars("H"), 0.42, False),
    (10, "Metal2", bars("V"), 0.42, False),
    (30, "Metal3", bars("H"), 0.42, False),
    (50, "Metal4", bars("V"), 0.42, False),
    (67, "Metal5", ((5.0, 5.0), (2.0, 2.0), (1.0, 1.0)), 0.42, True),
    (126, "TopMetal1", ((6.0, 6.0),), 3.2, True),
    (134, "TopMetal2", ((6.0, 6.0),), 3.2, True),
]
topmetal2_rows = globals().get("topmetal2_rows", "")
for number, name, sizes, space, over_blocks in metals:
    keep_out = flat(number, 0) + flat(number, 2) + flat(number, 4)
    allowed = inside - keep_out.sized(um(space))
    if not over_blocks or (hardened and name != "TopMetal2"):
        allowed -= blocks.sized(um(space))
    if name == "TopMetal2" and topmetal2_rows:
        continue
    fill_passes(allowed, number, sizes, space, f"FILL_{name.upper()}")

# Fill TopMetal2 of a partition in rows under the top's straps
# The top lays its TopMetal2 straps across every partition, and fill beside
# a strap breaks the filler space rule TM2Fil.c. Boxes of the largest filler
# width (10 um, 3 um apart) are drawn only where a strap will cover them.
if topmetal2_rows:
    row_pitch, row_offset, row_height = (float(value) for value in topmetal2_rows.split(","))
    keep_out = flat(134, 0) + flat(134, 2) + flat(134, 4)
    allowed = inside - keep_out.sized(um(3.2))
    rows = pya.Region()
    bottom = row_offset
    while um(bottom + row_height) <= die.top:
        rows.insert(pya.Box(die.left, um(bottom), die.right, um(bottom + row_height)))
        bottom += row_pitch
    fill(allowed & rows, 134, 10.0, row_height, 13.0, row_height, "FILL_TOPMETAL2")

# Write the GDS without dates
# The writer stamps the library and every cell with the time of writing
# unless told not to, which gives every rebuild another checksum.
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"density_fill: wrote {output}")
