#!/usr/bin/env python3
"""Spare cells within reach of the logic to patch."""

import argparse
import fnmatch
import os
import re
import sys
import textwrap

from check_floorplan import read_def, read_lefs
from check_targets import (OUTPUTS, SPARE_PREFIX, TIE_PREFIX, center, pin_nets, scan_link_only, short_master,
                           spare_group, standard_cells)

NEAREST = 3


def parse_target(text):
    name, separator, patterns = text.partition("=")
    if not separator or not name or not patterns:
        raise argparse.ArgumentTypeError("a target is NAME=PATTERN[,PATTERN...], not %s" % text)
    return name, patterns.split(",")


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def unused_spares(design, cells):
    nets = pin_nets(design)
    spares = {}
    used = []
    for name, (component, size) in cells.items():
        if not name.startswith(SPARE_PREFIX) or component["master"].startswith(TIE_PREFIX):
            continue
        taken = False
        for output in OUTPUTS:
            net = nets.get((name, output))
            if net is not None and not scan_link_only(design, nets, net, (name, output), set()):
                taken = True
        if taken:
            used.append(name)
        else:
            spares[name] = (short_master(component["master"]), spare_group(name), center(component, size))
    return spares, used


def target_table(name, patterns, cells, spares, reach):
    members = {cell: center(*item) for cell, item in cells.items()
               if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)}
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(cell, pattern) for cell in members):
            raise ValueError("target %s: no placed cell matches %s" % (name, pattern))
    xs = [point[0] for point in members.values()]
    ys = [point[1] for point in members.values()]

    # Rank the spares of each function by their distance to the nearest target cell
    # Repair may have resized a spare flop, so drive strengths share a row.
    kinds = {}
    masters = {}
    for spare, (master, group, point) in spares.items():
        kind = re.sub(r"_\d+$", "", master)
        distance = min(manhattan(point, other) for other in members.values())
        kinds.setdefault(kind, []).append((distance, group, spare))
        masters.setdefault(kind, set()).add(master)
    rows = []
    for kind in sorted(kinds, key=lambda kind: (not kind.startswith("sdf"), kind)):
        ranked = sorted(kinds[kind])
        within = [item for item in ranked if item[0] <= reach]
        label = next(iter(masters[kind])) if len(masters[kind]) == 1 else kind + "_*"
        rows.append((label, len(within), ranked[:NEAREST]))
    groups = sorted({group for kind, group, point in spares.values()
                     if min(manhattan(point, other) for other in members.values()) <= reach})
    return {"name": name, "patterns": patterns, "count": len(members),
            "box": (min(xs), min(ys), max(xs), max(ys)), "rows": rows, "groups": groups}


def describe(table):
    x0, y0, x1, y1 = table["box"]
    if table["count"] == 1:
        return "%s (one cell at x %.0f um, y %.0f um)" % (", ".join(table["patterns"]), x0, y0)
    return "%s (%d cells, x %.0f to %.0f um, y %.0f to %.0f um)" % (
        ", ".join(table["patterns"]), table["count"], x0, x1, y0, y1)


def nearest_text(ranked):
    return ", ".join("%.1f (%d)" % (distance, group) for distance, group, spare in ranked)


def text_report(tables, reach):
    lines = []
    for table in tables:
        lines.append("target %s: %s" % (table["name"], describe(table)))
        lines.append("groups within %.0f um: %s" % (reach, " ".join(str(group) for group in table["groups"]) or "none"))
        lines.append("%-16s %8s  %s" % ("kind", "in reach", "nearest, um (group)"))
        for kind, within, ranked in table["rows"]:
            lines.append("%-16s %8d  %s" % (kind, within, nearest_text(ranked)))
        lines.append("")
    return lines


def rst_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def rst_record(tables, args, def_file, unused, used, group_count):
    paragraphs = [
        "The tables list the unused spare cells of %s within %.0f um of the logic to patch. ``make %s`` wrote "
        "them from ``%s``. Distances are Manhattan, from a spare's centre to the centre of the nearest target "
        "cell, so they come closer to the wire that a patch needs than the straight line that the spare reach "
        "target measures." % (args.layout, args.reach, args.command, def_file),
        "The layout holds {:,} unused spare gates and flops in {:d} groups{}. Each table gives the number of "
        "spares of every kind within reach and the three nearest with their group numbers. The listing does not "
        "judge timing, free routing tracks or the load on the nets to patch.".format(
            unused, group_count, "" if not used else ", and {:,} used ones that are left out".format(used)),
    ]
    joined = sorted({kind for table in tables for kind, within, ranked in table["rows"] if kind.endswith("_*")})
    if joined:
        paragraphs[-1] += (" A kind that ends in ``_*`` (%s) joins the drive strengths of one function, because "
                           "repair resized some of those spares." % ", ".join(joined))
    lines = [
        ".. Generated by scripts/eco_spares.py through make %s. Change the script" % args.command,
        "   or the make target and run it again rather than editing this file.",
        "",
        args.title,
        "=" * len(args.title),
        "",
    ]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 76, break_on_hyphens=False) + [""]
    for table in tables:
        heading = "Target %s" % table["name"]
        lines += [heading, "-" * len(heading), ""]
        x0, y0, x1, y1 = table["box"]
        if table["count"] == 1:
            place = "one cell at x %.0f um, y %.0f um" % (x0, y0)
        else:
            place = "%d cells between x %.0f and %.0f um and y %.0f and %.0f um" % (table["count"], x0, x1, y0, y1)
        paragraph = "%s: %s. Groups within reach: %s." % (
            ", ".join("``%s``" % pattern for pattern in table["patterns"]), place,
            ", ".join(str(group) for group in table["groups"]) or "none")
        lines += textwrap.wrap(paragraph, 76, break_on_hyphens=False) + [""]
        lines += rst_table(["kind", "in reach", "nearest, um (group)"],
                           [(kind, within, nearest_text(ranked)) for kind, within, ranked in table["rows"]])
        lines.append("")
    return lines[:-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--target", action="append", type=parse_target, required=True,
                        help="NAME=PATTERN[,PATTERN...] of instance names")
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--out", help="text report")
    parser.add_argument("--record", help="run record in reStructuredText")
    parser.add_argument("--command", default="eco-spares", help="make target named in the record")
    parser.add_argument("--title", default="Spares within reach of the patch", help="title of the record")
    parser.add_argument("--layout", default="the layout", help="the layout as the record names it")
    args = parser.parse_args()

    try:
        for path in [args.def_file] + args.lef:
            if not os.path.isfile(path):
                raise ValueError("missing file %s" % path)
        print("eco-spares: reading %s" % args.def_file, flush=True)
        design = read_def(args.def_file)
        cells = standard_cells(design, read_lefs(args.lef))
        spares, used = unused_spares(design, cells)
        if not spares:
            raise ValueError("the layout holds no unused spare cells")
        group_count = len({group for kind, group, point in spares.values()})
        print("eco-spares: %d unused spares in %d groups, %d used left out" % (len(spares), group_count, len(used)))

        tables = []
        for name, patterns in args.target:
            print("eco-spares: measuring target %s" % name, flush=True)
            tables.append(target_table(name, patterns, cells, spares, args.reach))
    except Exception as error:
        print("FAIL eco-spares: %s: %s" % (type(error).__name__, error))
        return 1

    report = ["spares within %.0f um (Manhattan, cell centres) in %s" % (args.reach, args.def_file), ""]
    report += text_report(tables, args.reach)
    print("\n".join(report))
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as stream:
            stream.write("\n".join(report))
        print("eco-spares: written %s" % args.out)
    if args.record:
        with open(args.record, "w") as stream:
            stream.write("\n".join(rst_record(tables, args, args.def_file, len(spares), len(used), group_count)) + "\n")
        print("eco-spares: written %s" % args.record)
    return 0


if __name__ == "__main__":
    sys.exit(main())
