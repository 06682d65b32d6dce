#!/usr/bin/env python3
"""Static IR drop of the partition and the top together, at 1.25 times the workload power."""

import argparse
import hashlib
import json
import os
import re
import sys

POWER_SCALE = 1.25
LIMIT_PCT = 2.0


class BudgetError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def level_drops(name, report_path, layout_path):
    """Worst drop of each supply net of one level, in percent of the supply, from its sign-off report."""
    if not os.path.isfile(layout_path):
        raise BudgetError("no routed layout of %s (%s)" % (name, layout_path))
    if not os.path.isfile(report_path):
        raise BudgetError("no sign-off report of %s (%s); run sign-off on the routed layout first"
                          % (name, report_path))
    report = json.load(open(report_path))
    if report.get("early"):
        raise BudgetError("%s is an early run, which has no IR analysis" % report_path)

    # Match the report to the layout
    inputs = {os.path.realpath(path): digest for path, digest in report.get("inputs", {}).items()}
    digest = inputs.get(os.path.realpath(layout_path))
    if digest is None:
        raise BudgetError("%s was not run on %s" % (report_path, layout_path))
    if digest != sha256(layout_path):
        raise BudgetError("%s changed after %s was written" % (layout_path, report_path))

    # Read the drop of each net
    check = report.get("checks", {}).get("ir")
    if not check:
        raise BudgetError("%s has no ir check" % report_path)
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not value:
            raise BudgetError("%s: %s has no drop figure (%s)" % (report_path, item["name"], item.get("text")))
        drops[match.group(1)] = (float(value.group(1)), item.get("text"))
    if not drops:
        raise BudgetError("%s: the ir check measured no net (status %s)" % (report_path, check.get("status")))
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=REPORT=LAYOUT",
                        help="each level's sign-off report and the routed DEF it was run on")
    args = parser.parse_args()

    try:
        totals = {}
        for entry in args.level:
            name, report, layout = entry.split("=")
            print("ir: %s from %s" % (name, report), flush=True)
            for net, (share, text) in sorted(level_drops(name, report, layout).items()):
                print("ir: %s %s %.3f%% at the workload power (%s)" % (name, net, share, text))
                totals.setdefault(net, []).append((name, share))

        # Add the levels and scale to the limit's power
        missed = []
        for net, shares in sorted(totals.items()):
            if len(shares) != len(args.level):
                raise BudgetError("%s is measured in %d of %d levels" % (net, len(shares), len(args.level)))
            total = POWER_SCALE * sum(share for _, share in shares)
            print("ir: %s %s = %.3f%% at %.2f times the power (at most %.1f%%)"
                  % (net, " + ".join("%.3f%% (%s)" % (share, name) for name, share in shares),
                     total, POWER_SCALE, LIMIT_PCT))
            if total > LIMIT_PCT:
                missed.append("%s %.3f%%" % (net, total))
    except (BudgetError, OSError, ValueError, KeyError) as error:
        print("FAIL IR budget: %s" % error)
        return 1
    if missed:
        print("FAIL IR budget: %s over %.1f%%" % (", ".join(missed), LIMIT_PCT))
        return 1
    print("PASS IR budget: every rail within %.1f%% at %.2f times the workload power" % (LIMIT_PCT, POWER_SCALE))
    return 0


if __name__ == "__main__":
    sys.exit(main())
