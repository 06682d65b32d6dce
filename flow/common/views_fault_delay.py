#!/usr/bin/env python3
"""Lengthen the output delays of chosen pins in a Liberty view, as a bad input for the checks."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pins", required=True, help="pin name pattern, * for any text")
    parser.add_argument("--add", type=float, required=True, help="delay to add (ns)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = re.compile(re.escape(args.pins).replace(r"\*", ".*") + "$")
    number = re.compile(r"-?[0-9.]+(?:[eE][-+]?\d+)?")
    pin = None
    in_table = False
    pins = set()
    tables = 0
    lines = []
    for line in open(args.lib):
        opened = re.match(r'\s*pin\("([^"]+)"\)', line)
        if opened:
            pin = opened.group(1)

        # Add the delay to every entry of the pin's delay tables
        if pin and wanted.match(pin) and re.match(r"\s*cell_(rise|fall)\(", line):
            in_table = True
            tables += 1
            pins.add(pin)
        elif in_table and line.strip() == "}":
            in_table = False
        elif in_table:
            line = re.sub(r'"[^"]*"', lambda text: number.sub(
                lambda value: "%.5f" % (float(value.group(0)) + args.add), text.group(0)), line)
        lines.append(line)

    if not tables:
        print("FAIL views-fault: no delay table of a pin %s in %s" % (args.pins, args.lib))
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print("views-fault: %.3f ns added to %d delay tables of %d pins %s, written to %s"
          % (args.add, tables, len(pins), args.pins, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
