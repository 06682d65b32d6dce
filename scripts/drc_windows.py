#!/usr/bin/env python3
"""The kit's main and extra DRC rules on windows of a large GDS

Each window takes every shape and label that touches it, whole and flat,
into a GDS of its own, and the kit's runner checks that GDS with its main
deck and its extra rules (density left out, since a window is no die).
A shape that reaches out of the window meets none of its neighbours
outside, so a marker is judged only where it lies wholly inside the
window less the margin (none on the die's edge); the others are counted
and listed as not judged.
The script exits with 1 on any judged marker, and on a window that the
runner could not check or whose report it could not read.

Run with the Python that has the layout viewer's module:
    drc_windows.py --gds FILE --top CELL --window NAME,X,Y ... --size UM
                   --margin UM --out DIR [--macro CELL ...] [--threads N]
                   [--runner RUN_DRC]
"""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.rdb as rdb


def cut_window(layout, top, box, path, name, macros):
    """Write every shape and text that touches box, flat, into a new GDS,
    leaving out the cells named in macros."""
    window = db.Layout()
    window.dbu = layout.dbu
    cell = window.create_cell(name)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        target = window.layer(info)
        shapes = layout.begin_shapes_touching(top, index, box)
        for macro in macros:
            if layout.cell(macro) is not None:
                shapes.unselect_cells(macro)
        shapes.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths | db.Shapes.STexts
        while not shapes.at_end():
            shape = shapes.shape()
            trans = shapes.trans()
            if shape.is_text():
                cell.shapes(target).insert(shape.text.transformed(trans))
            else:
                cell.shapes(target).insert(shape.polygon.transformed(trans))
            shapes.next()
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    window.write(path, options)


def read_markers(run_dir):
    """Markers of every report in run_dir: (rule, bounding box in um)."""
    reports = sorted(name for name in os.listdir(run_dir) if name.endswith(".lyrdb"))
    if not reports:
        raise RuntimeError(f"no report in {run_dir}")
    markers = []
    for name in reports:
        database = rdb.ReportDatabase("")
        database.load(os.path.join(run_dir, name))
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            box = db.DBox()
            for value in item.each_value():
                if value.is_box():
                    box += value.box()
                elif value.is_polygon():
                    box += value.polygon().bbox()
                elif value.is_edge_pair():
                    box += value.edge_pair().bbox()
                elif value.is_edge():
                    box += value.edge().bbox()
                elif value.is_path():
                    box += value.path().bbox()
            if box.empty():
                raise RuntimeError(f"{name}: a marker of {rule} has no shape")
            markers.append((rule, box))
    return reports, markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--window", action="append", required=True,
                        help="NAME,X,Y: a window centred on (X, Y) um")
    parser.add_argument("--size", type=float, required=True, help="window edge in um")
    parser.add_argument("--margin", type=float, required=True, help="rim of each window left unjudged, um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", action="append", default=[], help="a kit macro's cell name, left out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--runner", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"))
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL drc-windows: no cell {args.top} in {args.gds}")
    die = top.dbbox()
    os.makedirs(args.out, exist_ok=True)
    failed = False
    judged_total = 0
    for spec in args.window:
        name, x, y = spec.split(",")
        x, y = float(x), float(y)
        half = args.size / 2.0
        window = db.DBox(x - half, y - half, x + half, y + half) & die
        # A window edge on the die's edge cuts nothing, and keeps no rim
        inner = db.DBox(window.left + (0 if window.left <= die.left else args.margin),
                        window.bottom + (0 if window.bottom <= die.bottom else args.margin),
                        window.right - (0 if window.right >= die.right else args.margin),
                        window.top - (0 if window.top >= die.top else args.margin))
        window_dir = os.path.join(args.out, name)
        os.makedirs(window_dir, exist_ok=True)
        window_gds = os.path.join(window_dir, f"{name}.gds")
        cut_window(layout, top.cell_index(), window.to_itype(layout.dbu), window_gds, name, args.macro)
        for old in os.listdir(window_dir):
            if old.endswith(".lyrdb"):
                os.remove(os.path.join(window_dir, old))
        command = [sys.executable, args.runner, f"--path={window_gds}", f"--topcell={name}",
                   f"--run_dir={window_dir}", "--no_density", f"--mp={args.threads}"]
        with open(os.path.join(window_dir, "run_drc.log"), "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        try:
            reports, markers = read_markers(window_dir)
        except RuntimeError as error:
            print(f"FAIL drc-windows: {name}: {error} (runner exit {result.returncode})")
            failed = True
            continue
        judged = {}
        rim = {}
        for rule, box in markers:
            target = judged if inner.contains(box.p1) and inner.contains(box.p2) else rim
            target[rule] = target.get(rule, 0) + 1
        judged_total += sum(judged.values())
        print(f"drc-windows: {name} ({window.left:.1f}, {window.bottom:.1f}) to "
              f"({window.right:.1f}, {window.top:.1f}) um, {len(reports)} reports: "
              f"{sum(judged.values())} markers inside, {sum(rim.values())} on the rim not judged")
        for rule, count in sorted(judged.items()):
            print(f"FAIL drc-windows: {name} rule/{rule}: {count}")
            failed = True
        for rule, count in sorted(rim.items()):
            print(f"drc-windows: {name} rim, not judged: {rule}: {count}")
    if failed:
        sys.exit(1)
    print(f"PASS drc-windows: {len(args.window)} windows of {args.size:g} um on {args.top}, "
          f"no marker inside {args.margin:g} um of their edges")


if __name__ == "__main__":
    main()
