#!/usr/bin/env python3
"""Placed cell counts of a level from its final DEF"""

import argparse
import re
import sys

KINDS = [
    ("filler", re.compile(r"sg13g2_fill_")),
    ("decap", re.compile(r"sg13g2_decap_")),
    ("tie", re.compile(r"sg13g2_tie(hi|lo)")),
    ("antenna diode", re.compile(r"sg13g2_antenna")),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF whose macros are not standard cells")
    args = parser.parse_args()

    # Read the masters that are blocks
    blocks = set()
    for path in args.lef:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            if macro and re.match(r"\s*CLASS\s+BLOCK", line):
                blocks.add(macro)

    # Count the placed instances by kind
    text = open(args.def_path).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"cell_counts: no COMPONENTS section in {args.def_path}")
    counts = {"block": 0, "filler": 0, "decap": 0, "tie": 0, "antenna diode": 0, "other": 0}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED)", text[start:end], re.M):
        master = match.group(2)
        if master in blocks:
            counts["block"] += 1
            continue
        for kind, pattern in KINDS:
            if pattern.match(master):
                counts[kind] += 1
                break
        else:
            counts["other"] += 1
    placed = counts["tie"] + counts["antenna diode"] + counts["other"]
    if placed == 0:
        sys.exit(f"cell_counts: no placed standard cell in {args.def_path}")

    print(f"cell_counts: {args.def_path}")
    print(f"placed standard cells without filler and decap: {placed}")
    print(f"  tie cells: {counts['tie']}")
    print(f"  antenna diodes: {counts['antenna diode']}")
    print(f"  logic cells (buffers and clock tree included): {counts['other']}")
    print(f"decap cells: {counts['decap']}")
    print(f"filler cells: {counts['filler']}")
    print(f"macros and hardened blocks: {counts['block']}")


if __name__ == "__main__":
    main()
