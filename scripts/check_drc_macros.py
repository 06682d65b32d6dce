#!/usr/bin/env python3
"""Markers of one DRC rule that lie inside the kit's macros, through a hardened block."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree


class CheckError(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def placements(path):
    """Instances of the DEF: name, master, x, y (um) and orientation."""
    units = None
    found = []
    for line in open(path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            if units is None:
                raise CheckError("%s: no UNITS line before the components" % path)
            name, master, x, y, orient = match.groups()
            found.append((name, master, int(x) / units, int(y) / units, orient))
    if units is None:
        raise CheckError("%s: no UNITS line" % path)
    return found


def place_box(box, parent_x, parent_y, orient, width, height):
    """A box in a child's own frame, moved into its parent by the child's DEF placement."""
    x0, y0, x1, y1 = box
    if orient == "N":
        pass
    elif orient == "FS":
        y0, y1 = height - y1, height - y0
    elif orient == "FN":
        x0, x1 = width - x1, width - x0
    elif orient == "S":
        x0, x1 = width - x1, width - x0
        y0, y1 = height - y1, height - y0
    else:
        raise CheckError("orientation %s is not handled" % orient)
    return (x0 + parent_x, y0 + parent_y, x1 + parent_x, y1 + parent_y)


def markers(path, rule):
    tree = ElementTree.parse(path)
    points = []
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip().strip("'")
        if category != rule:
            continue
        for value in item.iter("value"):
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
            if len(numbers) < 2:
                raise CheckError("unread marker value: %s" % value.text)
            xs, ys = numbers[0::2], numbers[1::2]
            points.append((min(xs), min(ys), max(xs), max(ys)))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lyrdb", required=True, help="the DRC report of the top")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block", required=True, help="the hardened block's master name")
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--macro", action="append", required=True, help="a kit macro's master name")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--margin", type=float, default=1.0, help="um round each macro outline")
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef)
        for name in args.macro + [args.block]:
            if name not in sizes:
                raise CheckError("no LEF size for %s" % name)
        block_width, block_height = sizes[args.block]

        # Outline every kit macro of every block copy in the top's frame
        inner = [(name, master, x, y, orient) for name, master, x, y, orient in placements(args.block_def)
                 if master in args.macro]
        copies = [(name, x, y, orient) for name, master, x, y, orient in placements(args.top_def)
                  if master == args.block]
        if not inner or not copies:
            raise CheckError("found %d kit macros in the block and %d copies of the block" % (len(inner), len(copies)))
        outlines = []
        for copy, copy_x, copy_y, copy_orient in copies:
            for name, master, x, y, orient in inner:
                width, height = sizes[master]
                box = (x - args.margin, y - args.margin, x + width + args.margin, y + height + args.margin)
                outlines.append(("%s/%s" % (copy, name),
                                 place_box(box, copy_x, copy_y, copy_orient, block_width, block_height)))
        print("drc-macros: %d kit macro outlines in %d copies of %s" % (len(outlines), len(copies), args.block))

        # Every marker must lie inside one of them
        points = markers(args.lyrdb, args.rule)
        if not points:
            raise CheckError("no marker of %s in %s" % (args.rule, args.lyrdb))
        outside = []
        counts = {}
        for point in points:
            holder = next((name for name, box in outlines
                           if box[0] <= point[0] and point[2] <= box[2] and box[1] <= point[1] and point[3] <= box[3]),
                          None)
            if holder is None:
                outside.append(point)
            else:
                counts[holder] = counts.get(holder, 0) + 1
        print("drc-macros: %d markers of %s, %d inside %d macro outlines" % (len(points), args.rule,
                                                                             len(points) - len(outside), len(counts)))
        if outside:
            for point in outside[:10]:
                print("drc-macros: outside every kit macro: (%.3f, %.3f)" % point[:2])
            print("FAIL drc-macros: %d markers of %s lie outside the kit macros" % (len(outside), args.rule))
            return 1
    except (CheckError, OSError, ElementTree.ParseError) as error:
        print("FAIL drc-macros: %s" % error)
        return 1
    print("PASS drc-macros: every marker of %s lies inside a kit macro" % args.rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
