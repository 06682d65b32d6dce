#!/usr/bin/env python3
"""Picture of a metal-only patch and its spare cells."""

import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

from check_floorplan import bounding_box, read_def, read_lefs
from check_targets import DECAP_PREFIX, FILL_PREFIX, SPARE_PREFIX, pin_nets, spare_group

# Drawing layers: name, fill, frame, hollow
STYLES = {
    "cell": (0xd4d4d4, 0xb0b0b0, False),
    "filler": (0xf2f2f2, 0xf2f2f2, False),
    "spare": (0xf5c98c, 0xd99a45, False),
    "patched": (0x2f6fd6, 0x1b3f8a, False),
    "wire": (0x14a05a, 0x14a05a, False),
    "used": (0xe02424, 0x8a0f0f, False),
    "group": (0xffffff, 0x8a0f0f, True),
}
LEGEND = [
    ("used", "used spare cell, its group framed and numbered"),
    ("spare", "unused spare cell"),
    ("patched", "cell of the base layout with a patched pin"),
    ("wire", "wiring of the patched nets"),
    ("cell", "other cell"),
]
ROUTING = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
GAP = 24


def parse_crop(text):
    try:
        x0, y0, x1, y1 = (float(value) for value in text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError("a crop is X0,Y0,X1,Y1 in um, not %s" % text)
    if x1 <= x0 or y1 <= y0:
        raise argparse.ArgumentTypeError("crop %s is empty" % text)
    return x0, y0, x1, y1


def hex_color(value):
    return "#%06x" % value


def magick(*arguments):
    subprocess.run(["magick"] + [str(argument) for argument in arguments], check=True)


def patched_pins(base, patched):
    before = pin_nets(base)
    after = pin_nets(patched)
    return {key: net for key, net in after.items() if key[0] != "PIN" and before.get(key) != net}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="patched layout")
    parser.add_argument("--base-def", required=True, help="layout before the patch")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--crop", action="append", type=parse_crop, required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.base_def] + args.lef:
        if not os.path.isfile(path):
            print("FAIL eco-picture: missing file %s" % path)
            return 1

    # Find the patched pins, the cells that carry them and their nets
    print("eco-picture: reading %s and %s" % (args.base_def, args.def_file), flush=True)
    lefs = read_lefs(args.lef)
    base = read_def(args.base_def)
    design = read_def(args.def_file)
    changed = patched_pins(base, design)
    if not changed:
        print("FAIL eco-picture: no pin changed its net between the two layouts")
        return 1
    patched_cells = {instance for instance, pin in changed}
    used = {name for name in patched_cells if name.startswith(SPARE_PREFIX)}
    nets = set(changed.values())
    groups = sorted({spare_group(name) for name in used})
    print("eco-picture: %d pins patched on %d cells, %d of them spares in groups %s, %d nets"
          % (len(changed), len(patched_cells), len(used), " ".join(str(group) for group in groups), len(nets)))

    # Read the patched layout with the net name on every wire
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.net_property_name = 1
    config.produce_special_routing = False
    config.produce_fills = False
    config.produce_regions = False
    config.produce_placement_blockages = False
    config.produce_pins = False
    layout = db.Layout()
    layout.read(args.def_file, options)

    # Draw on a layout of its own, so that nothing of the DEF shows but the copied wiring
    drawing = db.Layout()
    drawing.dbu = layout.dbu
    top = drawing.create_cell("eco")
    layers = {name: drawing.layer(db.LayerInfo(index + 1, 0, name)) for index, name in enumerate(STYLES)}

    # Draw every cell that a crop touches, by its kind
    crops = [db.DBox(*crop) for crop in args.crop]
    group_boxes = {}
    for name, component in design["components"].items():
        master = lefs.get(component["master"])
        if master is None or master["class"] != "CORE" or component["status"] is None:
            continue
        x0, y0, x1, y1 = bounding_box(component, master["size"])
        box = db.DBox(x0, y0, x1, y1)
        if name.startswith(SPARE_PREFIX) and spare_group(name) in groups:
            group_boxes[spare_group(name)] = group_boxes.get(spare_group(name), db.DBox()) + box
        if not any(crop.overlaps(box) for crop in crops):
            continue
        if name in used:
            kind = "used"
        elif name in patched_cells:
            kind = "patched"
        elif name.startswith(SPARE_PREFIX):
            kind = "spare"
        elif component["master"].startswith((FILL_PREFIX, DECAP_PREFIX)):
            kind = "filler"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(box)
    for box in group_boxes.values():
        top.shapes(layers["group"]).insert(box.enlarged(2.0, 2.0))

    # Copy the wiring of the patched nets onto a layer of its own
    # The wires are widened to about one and a half pixels, or they would
    # vanish at the scale of a whole crop.
    wire_growth = int(round(0.4 / args.scale / drawing.dbu))
    wire_count = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).name not in ROUTING:
            continue
        for crop in crops:
            for shape in layout.top_cell().shapes(index).each_touching(crop):
                if shape.property(1) in nets and shape.polygon is not None:
                    top.shapes(layers["wire"]).insert(shape.polygon.sized(wire_growth))
                    wire_count += 1
    print("eco-picture: %d wire shapes of the patched nets in the crops" % wire_count, flush=True)

    # Show the drawing layers alone, patched wiring above the cells
    view = lay.LayoutView()
    view.show_layout(drawing, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.clear_layers()
    for name in ("filler", "cell", "spare", "patched", "wire", "used", "group"):
        fill, frame, hollow = STYLES[name]
        node = lay.LayerPropertiesNode()
        info = drawing.get_info(layers[name])
        node.source = "%d/%d" % (info.layer, info.datatype)
        node.fill_color = 0xff000000 | fill
        node.frame_color = 0xff000000 | frame
        node.dither_pattern = 1 if hollow else 0
        node.width = 2 if hollow or name in ("used", "patched") else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # Render each crop and label the used groups in it
    work = tempfile.mkdtemp(prefix="eco_picture_")
    panels = []
    for number, crop in enumerate(crops):
        width = int(round(crop.width() * args.scale))
        height = int(round(crop.height() * args.scale))
        panel = os.path.join(work, "crop%d.png" % number)
        view.save_image_with_options(panel, width, height, 0, 1, 0, crop, False)
        draws = []
        for group, box in sorted(group_boxes.items()):
            if not crop.overlaps(box):
                continue
            x = (box.left - crop.left) * args.scale
            y = (crop.top - box.top) * args.scale - 6
            draws += ["-annotate", "+%d+%d" % (max(2, x), max(18, y)), str(group)]
        labelled = os.path.join(work, "labelled%d.png" % number)
        magick(panel, "-bordercolor", "#808080", "-border", 1, "-font", "DejaVu-Sans-Bold", "-pointsize", 18,
               "-fill", hex_color(STYLES["used"][1]), *draws, labelled)
        titled = os.path.join(work, "titled%d.png" % number)
        magick("-background", "white", "-font", "DejaVu-Sans", "-pointsize", 16, "-fill", "black",
               "label:x %.0f to %.0f um, y %.0f to %.0f um" % (crop.left, crop.right, crop.bottom, crop.top),
               labelled, "-gravity", "west", "-append", titled)
        panels.append((titled, width + 2))
        print("eco-picture: crop x %.0f to %.0f um, y %.0f to %.0f um, %d x %d pixels"
              % (crop.left, crop.right, crop.bottom, crop.top, width, height), flush=True)

    # Pack the crops into rows no wider than the widest crop
    widest = max(width for path, width in panels)
    rows = [[]]
    used_width = 0
    for path, width in panels:
        if rows[-1] and used_width + GAP + width > widest:
            rows.append([])
            used_width = 0
        used_width += width + (GAP if rows[-1] else 0)
        rows[-1].append(path)
    row_files = []
    for number, row in enumerate(rows):
        row_file = os.path.join(work, "row%d.png" % number)
        spaced = []
        for path in row:
            spaced += [path, "(", "-size", "%dx1" % GAP, "xc:white", ")"]
        magick("-background", "white", *spaced[:-5], "-gravity", "north", "+append", row_file)
        row_files.append(row_file)

    # Add the title and the legend
    legend = []
    for name, text in LEGEND:
        fill, frame, hollow = STYLES[name]
        legend += ["(", "-size", "18x18", "xc:%s" % hex_color(fill), "-bordercolor", hex_color(frame), "-border", 1, ")",
                   "(", "+size", "-background", "white", "-font", "DejaVu-Sans", "-pointsize", 16,
                   "label: %s    " % text, ")"]
    legend_file = os.path.join(work, "legend.png")
    magick("-background", "white", *legend, "-gravity", "center", "+append", legend_file)
    stack = []
    if args.title:
        stack += ["(", "-background", "white", "-font", "DejaVu-Sans-Bold", "-pointsize", 18, "-fill", "black",
                  "label:" + args.title, ")"]
    for row_file in row_files:
        stack += [row_file, "(", "-size", "1x%d" % GAP, "xc:white", ")"]
    stack.append(legend_file)
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    magick("-background", "white", *stack, "-gravity", "west", "-append", "-bordercolor", "white", "-border", 8,
           "-colors", 32, "-strip", "PNG8:" + args.out)
    print("eco-picture: written %s (%d bytes)" % (args.out, os.path.getsize(args.out)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
