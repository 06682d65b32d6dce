#!/usr/bin/env python3
"""Partition LEF for hand-off."""

import argparse
import re
import sys

import klayout.db as db

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}

# IHP SG13G2 GDS layers (drawing, pin and label datatypes)
GDS_LAYERS = {"TopMetal1": 126, "TopMetal2": 134}
GDS_DRAWING = 0
GDS_LABEL = 25


class CheckError(Exception):
    pass


def read_lef(path):
    """The macro of a block LEF: its lines, size, pins and obstructions."""
    lines = open(path).read().splitlines()
    macro = {"lines": lines, "pins": {}, "obs": {}, "obs_span": None}
    pin = None
    layer = None
    obs_start = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "rects": [],
                   "antenna": set(), "use_line": None}
            macro["pins"][words[1]] = pin
        elif pin and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin and words[0] == "USE":
            pin["use"] = words[1]
            pin["use_line"] = number
        elif pin and words[0].startswith("ANTENNA"):
            pin["antenna"].add(words[0])
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if pin:
                pin["rects"].append((layer, rect))
            elif obs_start is not None:
                macro["obs"].setdefault(layer, []).append(rect)
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif words[0] == "OBS":
            obs_start = number
        elif words[0] == "END" and len(words) == 1 and obs_start is not None and macro["obs_span"] is None:
            macro["obs_span"] = (obs_start, number)
    for key in ("name", "size"):
        if key not in macro:
            raise CheckError("%s: no %s in the LEF" % (path, key))
    if macro["obs_span"] is None:
        raise CheckError("%s: no OBS section" % path)
    return macro


def netlist_ports(path, top):
    """Port names of a module, one entry for each bit."""
    text = open(path).read()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        raise CheckError("%s: no module %s" % (path, top))
    ports = set()
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", match.group(1)):
        for name in names.replace(",", " ").split():
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add("%s[%d]" % (name, bit))
            else:
                ports.add(name)
    return ports


def microns(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


def to_box(rect, dbu):
    return db.Box(*(round(value / dbu) for value in rect))


def region_of(rects, dbu):
    region = db.Region()
    for rect in rects:
        region.insert(to_box(rect, dbu))
    return region.merged()


def rects_of(region, dbu):
    """A merged Manhattan region as rectangles in microns."""
    rects = []
    for polygon in region.decompose_trapezoids_to_region().each():
        if not polygon.is_box():
            raise CheckError("obstruction piece %s is not a rectangle" % polygon)
        box = polygon.bbox()
        rects.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    return sorted(rects, key=lambda rect: (rect[1], rect[0]))


def gds_region(layout, cell, layer, datatype=None):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == layer and (datatype is None or info.datatype == datatype):
            region.insert(cell.begin_shapes_rec(index))
    return region.merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract LEF written by the flow")
    parser.add_argument("--gds", required=True, help="filled GDS of the same layout")
    parser.add_argument("--netlist", required=True, help="netlist whose ports the LEF must carry")
    parser.add_argument("--clock", action="append", default=[], help="pin to mark USE CLOCK")
    parser.add_argument("--fill-gap", type=float, default=2.0,
                        help="half the widest gap (um) that joins TopMetal2 shapes into one obstruction")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    try:
        macro = read_lef(args.lef)
        name = macro["name"]
        width, height = macro["size"]
        print("views-lef: %s, %.2f x %.2f um, %d pins" % (name, width, height, len(macro["pins"])))

        layout = db.Layout()
        layout.read(args.gds)
        cell = layout.cell(name)
        if cell is None:
            raise CheckError("%s: no cell %s" % (args.gds, name))
        dbu = layout.dbu
        outline = db.Box(0, 0, round(width / dbu), round(height / dbu))
        if not cell.bbox().inside(outline):
            failures.append("the GDS cell %s (%s) reaches outside the LEF size" % (name, cell.bbox()))

        # Check the pins against the netlist
        ports = netlist_ports(args.netlist, name)
        signals = {pin for pin in macro["pins"] if pin not in SUPPLY_USE}
        for missing in sorted(ports - signals):
            failures.append("port %s of the netlist has no LEF pin" % missing)
        for extra in sorted(signals - ports):
            failures.append("LEF pin %s is no port of the netlist" % extra)

        # Check every signal pin on the south edge
        for pin_name in sorted(signals):
            pin = macro["pins"][pin_name]
            if not pin["rects"]:
                failures.append("pin %s has no shape" % pin_name)
            for layer, rect in pin["rects"]:
                if layer not in SIGNAL_LAYERS:
                    failures.append("pin %s is on %s" % (pin_name, layer))
                if rect[1] != 0.0:
                    failures.append("pin %s is not on the south edge (%s)" % (pin_name, rect))
            if pin["direction"] == "INPUT" and "ANTENNAGATEAREA" not in pin["antenna"]:
                print("views-lef: note: input %s has no gate area (it reaches no gate)" % pin_name)
        print("views-lef: %d signal pins checked on the south edge" % len(signals))

        # Check the supply pins on TopMetal1 against the drawn straps and labels
        straps = gds_region(layout, cell, GDS_LAYERS[SUPPLY_LAYER], GDS_DRAWING)
        for net, use in SUPPLY_USE.items():
            pin = macro["pins"].get(net)
            if pin is None:
                failures.append("no supply pin %s" % net)
                continue
            if pin["use"] != use:
                failures.append("supply pin %s has USE %s, not %s" % (net, pin["use"], use))
            layers = {layer for layer, rect in pin["rects"]}
            if layers != {SUPPLY_LAYER}:
                failures.append("supply pin %s is on %s" % (net, ", ".join(sorted(layers))))
            shapes = region_of([rect for layer, rect in pin["rects"]], dbu)
            uncovered = shapes - straps
            if not uncovered.is_empty():
                failures.append("supply pin %s has %d pieces without %s in the GDS"
                                % (net, uncovered.count(), SUPPLY_LAYER))
            labels = 0
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                if info.layer != GDS_LAYERS[SUPPLY_LAYER] or info.datatype != GDS_LABEL:
                    continue
                for shape in cell.shapes(index).each():
                    if shape.is_text() and shape.text.string == net:
                        labels += 1
                        point = db.Box(shape.text.trans.disp, shape.text.trans.disp).enlarged(1, 1)
                        if shapes.interacting(db.Region(point)).is_empty():
                            failures.append("GDS label %s lies off the LEF pin" % net)
            if labels == 0:
                failures.append("the GDS has no %s label on %s" % (net, SUPPLY_LAYER))
            print("views-lef: %s on %s, %d straps, %d labels" % (net, SUPPLY_LAYER, len(pin["rects"]), labels))

        # Check that the obstructions cover the signal layers
        for layer in SIGNAL_LAYERS:
            covered = region_of(macro["obs"].get(layer, []), dbu)
            if not (db.Region(outline) - covered).is_empty():
                failures.append("the obstruction on %s leaves part of the outline open" % layer)

        # Open the supply pins in the TopMetal1 obstruction
        # The flow's LEF blocks all of TopMetal1, pins included, and a
        # reader may then take the supply pins for blocked.
        supply = region_of([rect for net in SUPPLY_USE for layer, rect in macro["pins"][net]["rects"]], dbu)
        topmetal1 = rects_of(db.Region(outline) - supply, dbu)

        # Block TopMetal2 where the GDS holds fill
        # The partition's TopMetal2 fill lies in rows under the top's
        # straps, and the flow's LEF does not show it.
        gap = round(args.fill_gap / dbu)
        topmetal2 = []
        for polygon in gds_region(layout, cell, GDS_LAYERS["TopMetal2"]).sized(gap).merged().each():
            box = polygon.bbox().enlarged(-gap, -gap) & outline
            topmetal2.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
        topmetal2.sort(key=lambda rect: (rect[1], rect[0]))
        print("views-lef: TopMetal1 obstruction in %d pieces around the supply pins, TopMetal2 obstruction in %d rows"
              % (len(topmetal1), len(topmetal2)))
    except (CheckError, OSError, RuntimeError) as error:
        print("FAIL views-lef: %s" % error)
        return 1

    for failure in failures:
        print("FAIL views-lef: %s" % failure)
    if failures:
        return 1

    # Write the LEF
    lines = list(macro["lines"])
    for pin_name in args.clock:
        pin = macro["pins"].get(pin_name)
        if pin is None or pin["use_line"] is None:
            print("FAIL views-lef: clock pin %s has no USE line" % pin_name)
            return 1
        lines[pin["use_line"]] = lines[pin["use_line"]].replace("USE SIGNAL", "USE CLOCK")
    obstruction = ["  OBS"]
    for layer in SIGNAL_LAYERS:
        obstruction.append("    LAYER %s ;" % layer)
        obstruction.append("     RECT  0 0 %s %s ;" % (microns(width), microns(height)))
    for layer, rects in ((SUPPLY_LAYER, topmetal1), ("TopMetal2", topmetal2)):
        if rects:
            obstruction.append("    LAYER %s ;" % layer)
            obstruction += ["     RECT  %s ;" % " ".join(microns(value) for value in rect) for rect in rects]
    obstruction.append("  END")
    start, end = macro["obs_span"]
    lines[start:end + 1] = obstruction
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("views-lef: written %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
