#!/usr/bin/env python3
"""Boundary timing of the partition copies, timing model against flat netlists."""

import argparse
import csv
import os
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
        "COMPARE_PART_LIB": files["part_lib"][corner],
        "COMPARE_LIBS": files["libs"][corner],
        "COMPARE_LEFS": args.lefs,
        "COMPARE_OUT": stem + ".tsv",
        "COMPARE_PATHS": stem + ".paths.txt",
    })
    if os.path.exists(stem + ".tsv"):
        os.remove(stem + ".tsv")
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
    return rows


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
    parser.add_argument("--part-lib", action="append", required=True, metavar="CORNER=LIBERTY")
    parser.add_argument("--libs", action="append", required=True, metavar="CORNER=LIBERTY...")
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--tolerance", type=float, default=0.030, help="largest difference (ns) without a finding")
    parser.add_argument("--title", default="", help="line that names the runs compared")
    parser.add_argument("--out", required=True, help="folder for the sessions")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        files = {key: pairs(getattr(args, key), key) for key in ("top_spef", "part_spef", "part_lib", "libs")}
        for corner in args.corner:
            for key, values in files.items():
                if corner not in values:
                    raise CompareError("no %s for the %s corner" % (key, corner))
        os.makedirs(args.out, exist_ok=True)

        results = {}
        for sdc in args.mode_sdc:
            mode = os.path.basename(sdc).split(".")[1]
            for corner in args.corner:
                for view in VIEWS:
                    results[(mode, corner, view)] = run_session(args, view, mode, corner, sdc, files)
    except (CompareError, OSError) as error:
        print("FAIL model compare: %s" % error)
        return 1

    # Join the two views of each copy, port group and check
    lines = []
    over = []
    summary = {}
    for sdc in args.mode_sdc:
        mode = os.path.basename(sdc).split(".")[1]
        for corner in args.corner:
            model = results[(mode, corner, "model")]
            flat = results[(mode, corner, "flat")]
            if set(model) != set(flat):
                print("FAIL model compare: the two views of %s at %s time different port groups" % (mode, corner))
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
                        slack_model = model[key]["slack"]
                        slack_flat = flat[key]["slack"]
                        delta = difference(slack_model, slack_flat)
                        row += [cell(slack_model), cell(slack_flat), "\\-" if delta is None else "%+.0f" % (1000 * delta)]
                        if delta is not None:
                            entry = summary.setdefault((mode, corner, GROUP_NAMES[(group, direction)], check), [])
                            entry.append((delta, slack_flat))
                            if abs(delta) > args.tolerance + 1e-9:
                                over.append("%s %s %s %s %s: model %.3f, flat %.3f ns (%s to %s)"
                                            % (mode, corner, copy, GROUP_NAMES[(group, direction)], check,
                                               slack_model, slack_flat, flat[key]["from"], flat[key]["to"]))
                    if present:
                        body.append(row)
            lines += ["", "%s mode, %s corner" % (mode, corner), "-" * len("%s mode, %s corner" % (mode, corner)), ""]
            lines += table(["copy", "group", "setup model", "flat", "diff (ps)", "hold model", "flat", "diff (ps)"], body)

    # Range of the differences of each group over the copies
    rows = []
    for (mode, corner, group, check), entries in summary.items():
        deltas = [delta for delta, slack in entries]
        worst = min(slack for delta, slack in entries)
        rows.append([mode, corner, group, check, "%.3f" % worst,
                     "%+.0f" % (1000 * min(deltas)), "%+.0f" % (1000 * max(deltas))])
    head = ["Boundary timing of the partition copies", "=" * len("Boundary timing of the partition copies"), ""]
    if args.title:
        head += [args.title, ""]
    head += ["Slack in ns, difference in ps as the model's slack less the flat slack, so a positive",
             "difference is a model that is optimistic. Tolerance %.0f ps." % (1000 * args.tolerance), ""]
    head += table(["mode", "corner", "group", "check", "worst flat slack", "diff from (ps)", "diff to (ps)"], rows)
    with open(args.table, "w") as handle:
        handle.write("\n".join(head + lines) + "\n")
    print("model-compare: table written to %s" % args.table)
    for row in rows:
        print("model-compare: %-5s %-4s %-10s %-5s worst flat %s ns, model less flat %s to %s ps" % tuple(row))

    with open(os.path.splitext(args.table)[0] + ".over.txt", "w") as handle:
        handle.write("".join(line + "\n" for line in over))
    for line in over[:10]:
        print("model-compare: over %.0f ps: %s" % (1000 * args.tolerance, line))
    if len(over) > 10:
        print("model-compare: %d more in %s" % (len(over) - 10, os.path.splitext(args.table)[0] + ".over.txt"))
    if over:
        print("FAIL model compare: %d of %d comparisons differ by more than %.0f ps"
              % (len(over), sum(len(entries) for entries in summary.values()), 1000 * args.tolerance))
        return 1
    print("PASS model compare: every boundary path within %.0f ps of flat timing" % (1000 * args.tolerance))
    return 0


if __name__ == "__main__":
    sys.exit(main())
