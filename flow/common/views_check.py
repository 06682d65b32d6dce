#!/usr/bin/env python3
"""Checks of the hand-off views taken from a level's results."""

import argparse
import hashlib
import os
import re
import sys

# Corner of each partition timing view: nominal voltage and temperature
CORNER_CONDITIONS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}


class CheckError(Exception):
    pass


def check_gds(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise CheckError("%s has no cell %s" % (args.gds, args.top))
    print("views-gds: %s, cell %s, %.2f x %.2f um" % (os.path.basename(args.gds), args.top,
                                                     top.bbox().width() * layout.dbu, top.bbox().height() * layout.dbu))

    # Other top cells may only be unused fill cells
    for cell in layout.top_cells():
        if cell.cell_index() == top.cell_index():
            continue
        if not cell.name.startswith("FILL_"):
            raise CheckError("unexpected top cell %s beside %s" % (cell.name, args.top))
        print("views-gds: note: unused fill cell %s stands beside %s as a top cell" % (cell.name, args.top))

    # Every block and macro must be placed with its own layout
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    for name in args.block + args.macro:
        cell = layout.cell(name)
        if cell is None:
            raise CheckError("no cell %s in %s" % (name, args.gds))
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        if shapes == 0 or cell.is_ghost_cell():
            raise CheckError("cell %s has no layout of its own" % name)
        if cell.parent_cells() == 0:
            raise CheckError("cell %s is not placed" % name)
        print("views-gds: %s holds its layout (%d shapes of its own)" % (name, shapes))
    for name in args.block:
        if placed.get(name, 0) != args.copies:
            raise CheckError("%s is placed %d times in %s, not %d" % (name, placed.get(name, 0), args.top, args.copies))

    # Density fill must be drawn
    fill = [cell.name for cell in layout.each_cell() if cell.name.startswith("FILL_") and cell.parent_cells() > 0]
    if not fill:
        raise CheckError("%s holds no density fill" % args.gds)
    print("views-gds: %d fill cells in use" % len(fill))


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_timing(args):
    # The views must come from the routed database
    stage = open(os.path.join(args.results, "abstract_stage.txt")).read().strip()
    if stage != args.stage:
        raise CheckError("the timing views were written from %s, not %s" % (stage, args.stage))
    database = os.path.join(args.results, "%s.odb" % args.stage)
    sdc = os.path.join(args.results, "%s.abstract.sdc" % args.stage)
    for line in open(sdc):
        if line.startswith("set_driving_cell"):
            raise CheckError("%s sets a driving cell" % sdc)

    for entry in args.corner:
        corner, source = entry.split("=")
        voltage, temperature = CORNER_CONDITIONS[corner]
        library = os.path.join(args.results, "%s_%s.lib" % (args.top, corner))
        spef = os.path.join(args.results, "%s_%s.spef" % (args.top, corner))
        for path in (library, spef):
            if os.path.getmtime(path) < os.path.getmtime(database):
                raise CheckError("%s is older than %s; write the views again" % (path, database))

        # Liberty of the corner
        text = open(library).read(20000)
        voltage_found = re.search(r"nom_voltage\s*:\s*([-0-9.]+)", text)
        temperature_found = re.search(r"nom_temperature\s*:\s*([-0-9.]+)", text)
        if not voltage_found or not temperature_found:
            raise CheckError("%s gives no nominal voltage or temperature" % library)
        if (abs(float(voltage_found.group(1)) - voltage) > 1e-6
                or abs(float(temperature_found.group(1)) - temperature) > 1e-6):
            raise CheckError("%s is at %s V, %s C, not the %s corner" % (library, voltage_found.group(1),
                                                                       temperature_found.group(1), corner))

        # Parasitics of sign-off's extraction at the corner
        if file_hash(spef) != file_hash(source):
            raise CheckError("%s is not sign-off's extraction %s" % (spef, source))
        print("views-timing: %s %s, %.2f V, %.0f C, parasitics of %s"
              % (args.top, corner, voltage, temperature, source))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds", help="merged, filled GDS")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--top", required=True)
    gds.add_argument("--block", action="append", default=[], help="hardened block placed in the top")
    gds.add_argument("--copies", type=int, default=0, help="copies of each block")
    gds.add_argument("--macro", action="append", default=[], help="kit macro that must carry its layout")
    timing = commands.add_parser("timing", help="timing views and parasitics of a partition")
    timing.add_argument("--results", required=True)
    timing.add_argument("--top", required=True)
    timing.add_argument("--stage", default="6_final")
    timing.add_argument("--corner", action="append", required=True, help="CORNER=sign-off's parasitics of the corner")
    args = parser.parse_args()
    try:
        if args.command == "gds":
            check_gds(args)
        else:
            check_timing(args)
    except (CheckError, OSError, KeyError, RuntimeError) as error:
        print("FAIL views-%s: %s" % (args.command, error))
        return 1
    print("PASS views-%s" % args.command)
    return 0


if __name__ == "__main__":
    sys.exit(main())
