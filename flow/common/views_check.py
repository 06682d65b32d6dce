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
    view = args.view or args.top

    # The views must come from the routed database
    stage = open(os.path.join(args.results, args.stage_record)).read().strip()
    if stage != args.stage:
        raise CheckError("the timing views were written from %s, not %s" % (stage, args.stage))
    database = os.path.join(args.results, "%s.odb" % args.stage)
    sdc = args.sdc or os.path.join(args.results, "%s.abstract.sdc" % args.stage)
    for line in open(sdc):
        if line.startswith("set_driving_cell"):
            raise CheckError("%s sets a driving cell" % sdc)

    for entry in args.corner:
        corner, source = entry.split("=")
        voltage, temperature = CORNER_CONDITIONS[corner]
        library = os.path.join(args.results, "%s_%s.lib" % (view, corner))
        spef = os.path.join(args.results, "%s_%s.spef" % (view, corner))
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
              % (view, corner, voltage, temperature, source))


def liberty_clock_outputs(path):
    """Smallest and largest clock-to-output delay of each output pin of a Liberty view."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}]+);|values\s*\(([^)]*)\)')
    stack = []
    delays = {}
    for match in token.finditer(text):
        if match.group(1):
            stack.append({"group": match.group(1), "name": match.group(2).strip().strip('"'), "values": []})
        elif match.group(0) == "}":
            if not stack:
                raise CheckError("%s closes a group that it never opened" % path)
            group = stack.pop()
            if group["group"] == "timing" and group.get("timing_type") in ("rising_edge", "falling_edge"):
                pin = next((outer for outer in reversed(stack) if outer["group"] == "pin"), None)
                if pin is None or not group["values"]:
                    raise CheckError("%s has a clock arc outside a pin or without delays" % path)
                delays.setdefault(pin["name"], []).extend(group["values"])
            elif group["group"] in ("cell_rise", "cell_fall") and stack:
                stack[-1]["values"].extend(group["values"])
        elif match.group(3) and stack:
            stack[-1][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5) is not None and stack:
            stack[-1]["values"].extend(float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?\d+)?", match.group(5)))
    if stack:
        raise CheckError("%s ends inside group %s" % (path, stack[-1]["group"]))
    return {pin: (min(values), max(values)) for pin, values in delays.items()}


def check_corners(args):
    # The clock-to-output delays must fall from the slow to the fast corner
    # A view written with another corner's cells loaded carries that
    # corner's delays, and its hold arcs with them.
    views = dict(entry.split("=", 1) for entry in args.library)
    missing = [corner for corner in ("slow", "typ", "fast") if corner not in views]
    if missing:
        raise CheckError("no view of the %s corner" % " and ".join(missing))
    delays = {corner: liberty_clock_outputs(path) for corner, path in views.items()}
    pins = set(delays["slow"])
    if not pins:
        raise CheckError("%s has no clock-to-output arc" % views["slow"])
    for corner in ("typ", "fast"):
        if set(delays[corner]) != pins:
            raise CheckError("%s and %s have clock-to-output arcs on different pins" % (views[corner], views["slow"]))
    ratios = {"typ": [], "fast": []}
    for pin in sorted(pins):
        slow, typical, fast = delays["slow"][pin][0], delays["typ"][pin][0], delays["fast"][pin][0]
        if not fast < typical < slow:
            raise CheckError("%s: clock to output %.3f ns slow, %.3f typical, %.3f fast, not falling from slow to fast"
                             % (pin, slow, typical, fast))
        if fast > args.share * slow:
            raise CheckError("%s: clock to output %.3f ns at the fast corner against %.3f at the slow one, over %.0f%%;"
                             " was %s written with the slow cells loaded?"
                             % (pin, fast, slow, 100 * args.share, views["fast"]))
        ratios["typ"].append(typical / slow)
        ratios["fast"].append(fast / slow)
    print("views-corners: %d clocked outputs, typical %.2f to %.2f and fast %.2f to %.2f of the slow delay"
          % (len(pins), min(ratios["typ"]), max(ratios["typ"]), min(ratios["fast"]), max(ratios["fast"])))
    closest = max(pins, key=lambda pin: delays["fast"][pin][0] / delays["slow"][pin][0])
    print("views-corners: closest %s, clock to output from %.3f ns slow, %.3f typical, %.3f fast"
          % (closest, delays["slow"][closest][0], delays["typ"][closest][0], delays["fast"][closest][0]))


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
    timing.add_argument("--view", help="name of the views before the corner, the top's unless given")
    timing.add_argument("--sdc", help="constraints that the views were written from")
    timing.add_argument("--stage-record", default="abstract_stage.txt", help="file that names the views' stage")
    corners = commands.add_parser("corners", help="clock-to-output delays of one view at every corner")
    corners.add_argument("--library", action="append", required=True, metavar="CORNER=LIBERTY")
    corners.add_argument("--share", type=float, default=0.6,
                         help="largest fast delay as a share of the slow one")
    args = parser.parse_args()
    try:
        if args.command == "gds":
            check_gds(args)
        elif args.command == "timing":
            check_timing(args)
        else:
            check_corners(args)
    except (CheckError, OSError, KeyError, RuntimeError) as error:
        print("FAIL views-%s: %s" % (args.command, error))
        return 1
    print("PASS views-%s" % args.command)
    return 0


if __name__ == "__main__":
    sys.exit(main())
