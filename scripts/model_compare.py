#!/usr/bin/env python3
"""Boundary timing of the partition copies, timing model against flat netlists."""

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys

VIEWS = ("model", "flat")
CHECKS = ("setup", "hold")
GROUP_NAMES = {
    ("write", "input"): "wr_* in",
    ("read", "input"): "rd_* in",
    ("output", "input"): "out_* in",
    ("output", "output"): "out_* out",
    ("bist", "input"): "bist_* in",
    ("bist", "output"): "bist_* out",
    ("scan", "input"): "scan_* in",
    ("scan", "output"): "scan_* out",
    ("control", "input"): "control in",
}


class CompareError(Exception):
    pass


def pairs(entries, what):
    found = {}
    for entry in entries:
        if "=" not in entry:
            raise CompareError("%s %s is not CORNER=VALUE" % (what, entry))
        corner, value = entry.split("=", 1)
        found[corner] = value
    return found


def part_library(files, mode, corner):
    """The partition's timing view of a mode and corner, or of the corner alone."""
    return files["part_lib"].get("%s:%s" % (mode, corner), files["part_lib"].get(corner))


def run_session(args, view, mode, corner, sdc, files):
    stem = os.path.join(args.out, "%s.%s.%s" % (mode, corner, view))
    env = dict(os.environ)
    env.update({
        "COMPARE_VIEW": view,
        "COMPARE_MODE_SDC": sdc,
        "COMPARE_CORNER": corner,
        "COMPARE_TOP": args.top,
        "COMPARE_PART": args.part,
        "COMPARE_TOP_NETLIST": args.top_netlist,
        "COMPARE_PART_NETLIST": args.part_netlist,
        "COMPARE_TOP_SPEF": files["top_spef"][corner],
        "COMPARE_PART_SPEF": files["part_spef"][corner],
        "COMPARE_PART_LIB": part_library(files, mode, corner),
        "COMPARE_LIBS": files["libs"][corner],
        "COMPARE_LEFS": args.lefs,
        "COMPARE_OUT": stem + ".tsv",
        "COMPARE_PATHS": stem + ".paths.txt",
        "COMPARE_PINS": args.pins.get(mode, ""),
        "COMPARE_PIN_OUT": stem + ".pins.tsv",
    })
    for suffix in (".tsv", ".pins.tsv"):
        if os.path.exists(stem + suffix):
            os.remove(stem + suffix)
    print("model-compare: timing %s %s at %s, log in %s.log" % (view, mode, corner, stem), flush=True)
    with open(stem + ".log", "w") as log:
        subprocess.run(shlex.split(args.session) + [args.script], env=env, stdout=log, stderr=subprocess.STDOUT)
    verdict = None
    for line in open(stem + ".log"):
        if line.startswith(("compare:", "PASS model compare", "FAIL model compare")):
            print("  " + line.rstrip())
        if line.startswith(("PASS model compare", "FAIL model compare")):
            verdict = line
    if verdict is None or not verdict.startswith("PASS"):
        raise CompareError("the %s session of %s at %s stopped without a result" % (view, mode, corner))
    rows = {}
    for row in csv.reader(open(stem + ".tsv"), delimiter="\t"):
        if len(row) != 11:
            raise CompareError("%s.tsv: row of %d fields: %s" % (stem, len(row), row))
        key = (row[3], row[4], row[5], row[6])
        rows[key] = {"slack": None if row[7] == "-" else float(row[7]), "from": row[8], "to": row[9]}
    if not rows:
        raise CompareError("%s.tsv holds no rows" % stem)
    pins = {}
    for row in csv.reader(open(stem + ".pins.tsv"), delimiter="\t"):
        if len(row) != 10:
            raise CompareError("%s.pins.tsv: row of %d fields: %s" % (stem, len(row), row))
        key = (row[3], row[4], row[5], row[6])
        pins[key] = {"slack": None if row[7] == "-" else float(row[7]), "from": row[8], "to": row[9]}
    if args.pins.get(mode) and not pins:
        raise CompareError("%s.pins.tsv holds no rows" % stem)
    return rows, pins


def cell(value):
    return "\\-" if value is None else "%.3f" % value


def difference(model, flat):
    if model is None or flat is None:
        return None
    return model - flat


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pin_class(name, direction):
    return "%s %s" % (re.sub(r"\[\d+\]", "[*]", name), "in" if direction == "input" else "out")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", required=True, help="timing session command, given the script last")
    parser.add_argument("--script", required=True)
    parser.add_argument("--top", default="ctp_top")
    parser.add_argument("--part", default="ctp_part")
    parser.add_argument("--mode-sdc", action="append", required=True, help="resolved constraints of a mode")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-spef", action="append", required=True, metavar="CORNER=SPEF")
    parser.add_argument("--part-spef", action="append", required=True, metavar="CORNER=SPEF")
    parser.add_argument("--part-lib", action="append", required=True, metavar="[MODE:]CORNER=LIBERTY",
                        help="the partition's timing view of a corner, or of one mode at a corner")
    parser.add_argument("--libs", action="append", required=True, metavar="CORNER=LIBERTY...")
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--pins", action="append", default=[], metavar="MODE=PATTERN...",
                        help="partition pins that a mode times one by one")
    parser.add_argument("--tolerance", type=float, default=0.030, help="largest difference (ns) without a finding")
    parser.add_argument("--title", default="", help="line that names the runs compared")
    parser.add_argument("--out", required=True, help="folder for the sessions")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    modes = [(os.path.basename(sdc).split(".")[1], sdc) for sdc in args.mode_sdc]
    try:
        files = {key: pairs(getattr(args, key), key) for key in ("top_spef", "part_spef", "part_lib", "libs")}
        args.pins = pairs(args.pins, "pins")
        for corner in args.corner:
            for key, values in files.items():
                if corner not in values and not (key == "part_lib" and all(
                        "%s:%s" % (mode, corner) in values for mode, sdc in modes)):
                    raise CompareError("no %s for the %s corner" % (key, corner))
        for mode in args.pins:
            if mode not in [name for name, sdc in modes]:
                raise CompareError("pins are given for %s, which is not compared" % mode)
        os.makedirs(args.out, exist_ok=True)

        results = {}
        for mode, sdc in modes:
            for corner in args.corner:
                for view in VIEWS:
                    results[(mode, corner, view)] = run_session(args, view, mode, corner, sdc, files)
    except (CompareError, OSError) as error:
        print("FAIL model compare: %s" % error)
        return 1

    # Compare one check of the two views; a path that only one view times is a miss
    over = []
    summary = {}
    compared = []

    def compare(mode, corner, copy, label, check, model_entry, flat_entry, item=None):
        slack_model = model_entry["slack"]
        slack_flat = flat_entry["slack"]
        delta = difference(slack_model, slack_flat)
        cells = [cell(slack_model), cell(slack_flat), "\\-" if delta is None else "%+.0f" % (1000 * delta)]
        if slack_model is not None or slack_flat is not None:
            compared.append(label)
        if delta is not None:
            summary.setdefault((mode, corner, label, check), []).append((delta, slack_flat))
            if abs(delta) > args.tolerance + 1e-9:
                over.append("%s %s %s %s %s: model %.3f, flat %.3f ns (%s to %s)"
                            % (mode, corner, copy, item or label, check, slack_model, slack_flat,
                               flat_entry["from"], flat_entry["to"]))
        elif (slack_model is None) != (slack_flat is None):
            summary.setdefault((mode, corner, label, check), [])
            over.append("%s %s %s %s %s: only the %s view times a path"
                        % (mode, corner, copy, item or label, check, "model" if slack_flat is None else "flat"))
        return cells

    # Join the two views of each copy, port group and check
    lines = []
    for mode, sdc in modes:
        for corner in args.corner:
            model, model_pins = results[(mode, corner, "model")]
            flat, flat_pins = results[(mode, corner, "flat")]
            if set(model) != set(flat) or set(model_pins) != set(flat_pins):
                print("FAIL model compare: the two views of %s at %s time different port groups or pins" % (mode, corner))
                return 1
            body = []
            for copy in sorted({key[0] for key in model}):
                for group, direction in GROUP_NAMES:
                    row = [copy, GROUP_NAMES[(group, direction)]]
                    present = False
                    for check in CHECKS:
                        key = (copy, group, direction, check)
                        if key not in model:
                            row += ["\\-"] * 3
                            continue
                        present = True
                        row += compare(mode, corner, copy, GROUP_NAMES[(group, direction)], check, model[key], flat[key])
                    if present:
                        body.append(row)
            title = "%s mode, %s corner" % (mode, corner)
            lines += ["", title, "-" * len(title), ""]
            lines += table(["copy", "group", "setup model", "flat", "diff (ps)", "hold model", "flat", "diff (ps)"], body)

            # Single pins of each copy
            if not model_pins:
                continue
            body = []
            names = sorted({(key[0], key[1], key[2]) for key in model_pins},
                           key=lambda entry: (entry[0], entry[2] == "output", natural(entry[1])))
            for copy, name, direction in names:
                row = [copy, name]
                for check in CHECKS:
                    key = (copy, name, direction, check)
                    row += compare(mode, corner, copy, pin_class(name, direction), check, model_pins[key], flat_pins[key],
                                   "pin %s" % name)
                body.append(row)
            lines += ["", "Single pins of the %s mode at the %s corner:" % (mode, corner), ""]
            lines += table(["copy", "pin", "setup model", "flat", "diff (ps)", "hold model", "flat", "diff (ps)"], body)

    # Range of the differences of each group over the copies
    rows = []
    for (mode, corner, group, check), entries in summary.items():
        if not entries:
            rows.append([mode, corner, group, check, "\\-", "\\-", "\\-"])
            continue
        deltas = [delta for delta, slack in entries]
        worst = min(slack for delta, slack in entries)
        rows.append([mode, corner, group, check, "%.3f" % worst,
                     "%+.0f" % (1000 * min(deltas)), "%+.0f" % (1000 * max(deltas))])
    head = ["Boundary timing of the partition copies", "=" * len("Boundary timing of the partition copies"), ""]
    if args.title:
        head += [args.title, ""]
    head += ["Slack in ns, difference in ps as the model's slack less the flat slack, so a positive",
             "difference is a model that is optimistic. Tolerance %.0f ps." % (1000 * args.tolerance), ""]
    for mode in args.pins:
        head += ["The %s mode also times each pin on its own (%s)." % (mode, ", ".join(args.pins[mode].split())),
                 "Their rows give the range over every pin of the kind in the four copies.", ""]
    head += table(["mode", "corner", "group", "check", "worst flat slack", "diff from (ps)", "diff to (ps)"], rows)
    with open(args.table, "w") as handle:
        handle.write("\n".join(head + lines) + "\n")
    print("model-compare: table written to %s" % args.table)
    for row in rows:
        print("model-compare: %-5s %-4s %-13s %-5s worst flat %s ns, model less flat %s to %s ps" % tuple(row))

    with open(os.path.splitext(args.table)[0] + ".over.txt", "w") as handle:
        handle.write("".join(line + "\n" for line in over))
    for line in over[:10]:
        print("model-compare: over %.0f ps: %s" % (1000 * args.tolerance, line))
    if len(over) > 10:
        print("model-compare: %d more in %s" % (len(over) - 10, os.path.splitext(args.table)[0] + ".over.txt"))
    if over:
        print("FAIL model compare: %d of %d comparisons differ by more than %.0f ps or have a path in one view only"
              % (len(over), len(compared), 1000 * args.tolerance))
        return 1
    print("PASS model compare: every boundary path within %.0f ps of flat timing" % (1000 * args.tolerance))
    return 0


if __name__ == "__main__":
    sys.exit(main())
