#!/usr/bin/env python3
"""Antenna ratios measured on a level's GDS, a driver counting only from
the metal that joins it

The kit's antenna deck counts a net as protected when any diffusion joins
it, even one that only a higher metal reaches, and so passes a gate that
is charged by the lower metals before that diffusion is joined. This
check writes a copy of the kit's deck into the output folder at run time,
in which a diffusion (a driver or a diode) protects the gate only on the
layers at and above the one that joins it, and every ratio is held to the
limit without a diode (Ant.b, 200). The metal and gates inside macros and
hardened blocks count, since the GDS holds them.

The script exits with 1 on any marker, on a deck that no longer takes the
three changes, and on a run that ends without its report.

    antenna_gds.py --gds FILE --top CELL --out DIR [--threads N] [--deck ANTENNA_DRC]
"""

import argparse
import os
import subprocess
import sys

import klayout.db  # noqa: F401 (binds the shapes of report values)
import klayout.rdb as rdb

DECK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                    "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")

# Each change: the text of the kit's deck, what replaces it, and why
CHANGES = [
    ("area(d) > 0.16 ? 1 : 0", "0",
     "no net counts as protected by a diode anywhere on it"),
    ("{ var =>", '{ "d" => diode, var =>',
     "each layer's ratio sees the diffusion joined up to that layer"),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})",
     "a layer whose net holds a diffusion by then adds nothing"),
]


def write_deck(source, target):
    text = open(source).read()
    for old, new, _ in CHANGES:
        if text.count(old) != 1:
            sys.exit(f"FAIL antenna-gds: {source} holds '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)
    lines = text.split("\n")
    found = [index for index, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(found) != 1:
        sys.exit(f"FAIL antenna-gds: {source} sets script_dir {len(found)} times, not once")
    # The copy reads the kit's rule values from the kit's folder
    lines[found[0]] = f"  script_dir = '{os.path.dirname(os.path.abspath(source))}'"
    with open(target, "w") as stream:
        stream.write("\n".join(lines))


def judge(report, top):
    """Print every marker of the report by rule and exit with 1 on any."""
    database = rdb.ReportDatabase("")
    database.load(report)
    counts = {}
    places = {}
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        counts[rule] = counts.get(rule, 0) + 1
        for value in item.each_value():
            if value.is_polygon():
                box = value.polygon().bbox()
                places.setdefault(rule, []).append(f"({box.center().x:.3f}, {box.center().y:.3f})")
                break
    if counts:
        for rule, count in sorted(counts.items()):
            print(f"FAIL antenna-gds: {top} rule/{rule}: {count} gates, at {', '.join(places.get(rule, [])[:10])} um")
        sys.exit(1)
    print(f"PASS antenna-gds: {top}, no gate over the kit's ratios with drivers counted from the metal that joins them")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--deck", default=DECK)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(os.path.abspath(args.out), "antenna_gds.drc")
    report = os.path.join(os.path.abspath(args.out), "antenna_gds.lyrdb")
    log = os.path.join(os.path.abspath(args.out), "antenna_gds.log")
    write_deck(args.deck, deck)
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(report):
        sys.exit(f"FAIL antenna-gds: the deck ended with {result.returncode} and "
                 f"{'a' if os.path.exists(report) else 'no'} report, log in {log}")

    judge(report, args.top)

if __name__ == "__main__":
    main()
