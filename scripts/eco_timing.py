#!/usr/bin/env python3
"""Slack at the patched endpoints before and after a metal-only patch."""

import argparse
import os
import re
import sys


def matcher(pattern):
    """A name pattern in which * is the only wildcard, as in sign-off."""
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def read_slacks(folder, mode, corner):
    """Worst setup and hold slack of each endpoint pin in one sign-off timing run."""
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        sys.exit("FAIL eco-timing: no timing table %s" % path)
    worst = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            sys.exit("FAIL eco-timing: unreadable line in %s: %s" % (path, line.strip()))
        side, check, slack, endpoint = fields[1], fields[2], float(fields[4]), fields[5]
        if check not in ("setup", "hold"):
            continue
        key = (check, endpoint)
        worst[key] = min(slack, worst.get(key, slack))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="sign-off folder of the start layout")
    parser.add_argument("--after", required=True, help="sign-off folder of the patched layout")
    parser.add_argument("--endpoint", action="append", required=True, metavar="LABEL=PATTERN",
                        help="a group of endpoint pins, by a pattern of their names")
    parser.add_argument("--mode", action="append", default=[])
    parser.add_argument("--corner", action="append", default=[])
    args = parser.parse_args()

    print("%-10s %-6s %-16s %-6s %10s %10s %9s" % ("group", "mode", "corner", "check", "before", "after", "change"))
    missing = []
    for mode in args.mode:
        for corner in args.corner:
            before = read_slacks(args.before, mode, corner)
            after = read_slacks(args.after, mode, corner)
            for entry in args.endpoint:
                label, pattern = entry.split("=", 1)
                match = matcher(pattern).match
                for check in ("setup", "hold"):
                    old = [slack for (kind, pin), slack in before.items() if kind == check and match(pin)]
                    new = [slack for (kind, pin), slack in after.items() if kind == check and match(pin)]
                    if not new:
                        missing.append("%s %s %s %s" % (label, mode, corner, check))
                        continue
                    old_text = "%.3f" % min(old) if old else "-"
                    change = "%+.3f" % (min(new) - min(old)) if old else "new"
                    print("%-10s %-6s %-16s %-6s %10s %10.3f %9s" % (label, mode, corner, check, old_text, min(new), change))
    if missing:
        for item in missing:
            print("FAIL eco-timing: no timed endpoint for %s" % item)
        return 1
    print("eco-timing: %d endpoint groups in %d modes and %d corners" % (len(args.endpoint), len(args.mode), len(args.corner)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
