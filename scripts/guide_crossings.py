#!/usr/bin/env python3
"""Count the nets whose global route crosses a vertical cut of a band.

Reads the global router's guide file (route.guide) and counts, for each
cut at x, the nets with a guide box on one of the given layers that spans
x and lies inside the band y0 to y1. Set against the band's tracks on
those layers, the count says how full the band is where it is cut.

    python3 scripts/guide_crossings.py build/ctp_top/results/ihp-sg13g2/ctp_top/base/route.guide \
        --band 0 200 --layers Metal3 Metal5 --cuts 1000 2000 3180
"""

import argparse
import sys


def crossings(path, cuts, band, layers, units):
    found = {cut: set() for cut in cuts}
    name = None
    boxes = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text == "(":
                continue
            if text == ")":
                name = None
                continue
            if name is None:
                name = text
                continue
            fields = text.split()
            if len(fields) != 5:
                raise ValueError(f"line {number}: not a guide box: {text}")
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            boxes += 1
            if fields[4] not in layers or y0 < band[0] * units or y1 > band[1] * units:
                continue
            for cut in cuts:
                if x0 < cut * units < x1:
                    found[cut].add(name)
    if boxes == 0:
        raise ValueError("no guide box in the file")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("guide")
    parser.add_argument("--band", type=float, nargs=2, required=True, metavar=("Y0", "Y1"), help="um")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--cuts", type=float, nargs="+", required=True, help="x in um")
    parser.add_argument("--units", type=int, default=1000, help="database units per um")
    args = parser.parse_args()
    try:
        found = crossings(args.guide, args.cuts, args.band, set(args.layers), args.units)
    except (OSError, ValueError) as error:
        print(f"guide_crossings: {error}", file=sys.stderr)
        return 1
    print(f"guide_crossings: {args.guide}, y {args.band[0]:g} to {args.band[1]:g} um, "
          f"{' '.join(args.layers)}")
    for cut in args.cuts:
        print(f"x {cut:8.1f} um: {len(found[cut])} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
