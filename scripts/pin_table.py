#!/usr/bin/env python3
"""Pin table of a level from its final DEF."""

import argparse
import hashlib
import os
import re
import sys

EDGES = ("west", "east", "south", "north")


class PinError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def transform(box, origin, orient):
    (x1, y1), (x2, y2) = box
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (-x, -y)
        elif orient == "E":
            point = (y, -x)
        elif orient == "W":
            point = (-y, x)
        elif orient == "FN":
            point = (-x, y)
        elif orient == "FS":
            point = (x, -y)
        elif orient == "FE":
            point = (y, x)
        elif orient == "FW":
            point = (-y, -x)
        else:
            raise PinError("unknown orientation %s" % orient)
        corners.append((origin[0] + point[0], origin[1] + point[1]))
    xs = sorted(corner[0] for corner in corners)
    ys = sorted(corner[1] for corner in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def read_def(path):
    text = open(path).read()

    # Read the header
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not (design and units and die and section):
        raise PinError("%s lacks DESIGN, UNITS, a rectangular DIEAREA or PINS" % path)
    scale = float(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())

    # Split the pin statements
    pins = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        name = re.match(r"-\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            statement)
        if not (name and direction and place and layers):
            raise PinError("cannot read the pin statement '%s'" % " ".join(statement.split())[:120])
        if len(re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\b", statement)) > 1:
            raise PinError("pin %s has several placed ports" % name.group(1))
        origin = (int(place.group(1)), int(place.group(2)))
        boxes = []
        for layer, x1, y1, x2, y2 in layers:
            box = transform(((int(x1), int(y1)), (int(x2), int(y2))), origin, place.group(3))
            boxes.append((layer, tuple(value / scale for value in box)))
        pins.append({
            "name": name.group(1),
            "direction": direction.group(1).lower(),
            "use": use.group(1).lower() if use else "signal",
            "boxes": boxes,
        })
    if len(pins) != int(section.group(1)):
        raise PinError("PINS announces %s pins and holds %d" % (section.group(1), len(pins)))
    return design.group(1), die_box, pins


def pin_edge(box, die):
    x1, y1, x2, y2 = box
    touches = {
        "west": x1 <= die[0],
        "east": x2 >= die[2],
        "south": y1 <= die[1],
        "north": y2 >= die[3],
    }
    edges = [edge for edge in EDGES if touches[edge]]
    if len(edges) != 1:
        raise PinError("a pin at (%.3f, %.3f) touches %s" % ((x1 + x2) / 2, (y1 + y2) / 2,
                                                           " and ".join(edges) or "no edge"))
    return edges[0]


def bus_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text):
    return [text, "~" * len(text), ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--run", required=True, help="name of the run that made the DEF, as the run records give it")
    parser.add_argument("--out", required=True, help="reStructuredText include to write")
    args = parser.parse_args()

    try:
        print("pins: reading %s" % args.def_path, flush=True)
        design, die, pins = read_def(args.def_path)
        digest = sha256(args.def_path)

        # Sort supply and signal pins
        supplies = [pin for pin in pins if pin["use"] in ("power", "ground")]
        signals = [pin for pin in pins if pin["use"] not in ("power", "ground")]
        if not supplies or not signals:
            raise PinError("%d supply and %d signal pins; a level needs both" % (len(supplies), len(signals)))
        for pin in signals:
            if len(pin["boxes"]) != 1:
                raise PinError("signal pin %s has %d shapes" % (pin["name"], len(pin["boxes"])))
            pin["layer"], box = pin["boxes"][0]
            pin["edge"] = pin_edge(box, die)
            pin["x"] = (box[0] + box[2]) / 2
            pin["y"] = (box[1] + box[3]) / 2
            pin["along"] = pin["y"] if pin["edge"] in ("west", "east") else pin["x"]
        print("pins: %s, die %.2f x %.2f um, %d signal pins, %d supply nets"
              % (design, die[2] - die[0], die[3] - die[1], len(signals), len(supplies)))

        lines = [
            ".. Generated by scripts/pin_table.py from the final DEF of run %s (%s, sha256 %s)."
            % (args.run, os.path.basename(args.def_path), digest[:16]),
            "   Run the script again instead of editing this file.",
            "",
        ]

        # Outline
        lines += heading("Outline of %s (run %s)" % (design, args.run))
        lines += table(["quantity", "value"], [
            ["die, lower left (um)", "(%.2f, %.2f)" % die[:2]],
            ["die, upper right (um)", "(%.2f, %.2f)" % die[2:]],
            ["width x height (um)", "%.2f x %.2f" % (die[2] - die[0], die[3] - die[1])],
            ["signal pins", "%d" % len(signals)],
        ])
        lines.append("")

        # Supply pins
        lines += heading("Supply pins (run %s)" % args.run)
        rows = []
        for pin in sorted(supplies, key=lambda pin: pin["name"]):
            layers = sorted({layer for layer, _ in pin["boxes"]})
            boxes = [box for _, box in pin["boxes"]]
            widths = sorted({round(min(box[2] - box[0], box[3] - box[1]), 3) for box in boxes})
            horizontal = all(box[2] - box[0] >= box[3] - box[1] for box in boxes)
            centres = sorted(((box[1] + box[3]) / 2 if horizontal else (box[0] + box[2]) / 2) for box in boxes)
            span = (min(box[0] for box in boxes), max(box[2] for box in boxes)) if horizontal else \
                (min(box[1] for box in boxes), max(box[3] for box in boxes))
            pitches = sorted({round(second - first, 3) for first, second in zip(centres, centres[1:])})
            rows.append([
                pin["name"],
                ", ".join(layers),
                "%d %s" % (len(boxes), "east-west" if horizontal else "north-south"),
                ", ".join("%g" % width for width in widths),
                ", ".join("%g" % pitch for pitch in pitches) or "-",
                "%s %.2f to %.2f" % ("y" if horizontal else "x", centres[0], centres[-1]),
                "%s %.2f to %.2f" % ("x" if horizontal else "y", span[0], span[1]),
            ])
        lines += table(["net", "layer", "straps", "width (um)", "pitch (um)", "centre lines (um)", "extent (um)"],
                       rows)
        lines.append("")

        # Signal pins by port
        lines += heading("Signal pins by port (run %s)" % args.run)
        lines.append("Positions are the pin centres along the edge: y on the west and east edges, x on")
        lines.append("the south edge.")
        lines.append("")
        groups = {}
        for pin in signals:
            base, bit = bus_key(pin["name"])
            groups.setdefault((pin["edge"], base), []).append((bit, pin))
        rows = []
        order = {edge: index for index, edge in enumerate(EDGES)}
        for (edge, base), members in sorted(groups.items(),
                                            key=lambda item: (order[item[0][0]],
                                                              min(pin["along"] for _, pin in item[1]))):
            bits = [bit for bit, _ in members if bit is not None]
            name = "%s[%d:%d]" % (base, max(bits), min(bits)) if bits else base
            directions = sorted({pin["direction"] for _, pin in members})
            layers = sorted({pin["layer"] for _, pin in members})
            along = sorted(pin["along"] for _, pin in members)
            position = "%.2f" % along[0] if len(along) == 1 else "%.2f to %.2f" % (along[0], along[-1])
            rows.append([name, "/".join(directions), edge, ", ".join(layers), "%d" % len(members), position])
        lines += table(["port", "dir", "edge", "layer", "pins", "position (um)"], rows)
        lines.append("")

        # Every signal pin
        lines += heading("Every signal pin (run %s)" % args.run)
        rows = []
        for pin in sorted(signals, key=lambda pin: (order[pin["edge"]], pin["along"], pin["name"])):
            rows.append([pin["name"], pin["direction"], pin["edge"], pin["layer"],
                         "%.3f" % pin["x"], "%.3f" % pin["y"]])
        lines += table(["pin", "dir", "edge", "layer", "x (um)", "y (um)"], rows)

        # Write the include
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        for edge in EDGES:
            count = sum(1 for pin in signals if pin["edge"] == edge)
            if count:
                print("pins: %d on the %s edge" % (count, edge))
    except (PinError, OSError, ValueError) as error:
        print("FAIL pin table: %s" % error)
        return 1
    print("PASS pin table: %s written" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
