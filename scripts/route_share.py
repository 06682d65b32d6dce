#!/usr/bin/env python3
"""Share of each layer's routed length that lies inside one routing cell.

Global routing sees only the wires that cross from one routing cell to the
next. The wire that a detailed route puts inside one cell (pin access,
local turns and jogs) takes tracks that global routing never counts, so
each layer's reserve (ROUTE_LAYER_ADJUSTMENTS) is set from this share on a
routed layout of the same level.

Reads the signal nets of a routed DEF (NETS only, not SPECIALNETS) and
prints, for each layer, the routed length, the length of the segments whose
two ends lie in the same routing cell, and that share.

    python3 scripts/route_share.py build/ctp_top/results/.../6_final.def --cell 7.2
"""

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def parse(path, cell_um):
    units = None
    total = defaultdict(float)
    local = defaultdict(float)
    in_nets = False
    statement = []
    segments = 0

    def finish(text):
        nonlocal segments
        # split the statement into its routed pieces
        for piece in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", text)[1:]:
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            previous = None
            for match in POINT.finditer(piece):
                x, y = match.group(1), match.group(2)
                if previous is None:
                    if x == "*" or y == "*":
                        raise ValueError(f"a route starts with '*': {piece[:80]}")
                    point = (int(x), int(y))
                else:
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    if length:
                        segments += 1
                        total[layer] += length
                        cell = cell_um * units
                        same = (int(point[0] // cell) == int(previous[0] // cell)
                                and int(point[1] // cell) == int(previous[1] // cell))
                        if same:
                            local[layer] += length
                previous = point
            # a piece ends at its last point; the next NEW starts afresh

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if units is None and stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if stripped.startswith("END NETS"):
                in_nets = False
                continue
            if not in_nets:
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                finish(" ".join(statement))
                statement = []
    if units is None:
        raise ValueError("no UNITS DISTANCE MICRONS line")
    if statement:
        raise ValueError("the NETS section ends inside a statement")
    if segments == 0:
        raise ValueError("no routed segment in the NETS section")
    return units, total, local


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--cell", type=float, default=7.2, help="routing cell size in um")
    args = parser.parse_args()
    try:
        units, total, local = parse(args.def_file, args.cell)
    except (OSError, ValueError) as error:
        print(f"route_share: {error}", file=sys.stderr)
        return 1
    print(f"route_share: {args.def_file}, routing cell {args.cell} um")
    print(f"{'layer':10} {'routed um':>12} {'in one cell um':>15} {'share':>7}")
    for layer in sorted(total):
        share = 100.0 * local[layer] / total[layer]
        print(f"{layer:10} {total[layer] / units:12.0f} {local[layer] / units:15.0f} {share:6.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
