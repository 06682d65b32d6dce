#!/usr/bin/env python3
"""Manifest of the hand-off views."""

import argparse
import csv
import hashlib
import json
import os
import sys


class ManifestError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_report(folder):
    """Verdict, check counts and named inputs of a sign-off report."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise ManifestError("no sign-off report %s" % path)
    report = json.load(open(path))
    for key in ("verdict", "checks", "inputs"):
        if key not in report:
            raise ManifestError("%s has no %s" % (path, key))
    checks = report["checks"]
    statuses = [check.get("status") for check in checks.values()]
    if None in statuses:
        raise ManifestError("%s has a check without a status" % path)
    passed = statuses.count("pass")
    applicable = len(statuses) - statuses.count("n/a")
    inputs = {os.path.realpath(name): digest for name, digest in report["inputs"].items()}
    return {"path": path, "verdict": report["verdict"], "passed": passed, "checks": applicable, "inputs": inputs}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="views folder")
    parser.add_argument("--level", action="append", required=True, metavar="LEVEL=RESULTS=SIGNOFF",
                        help="a level, its flow results folder and its sign-off folder")
    parser.add_argument("--view", action="append", required=True, metavar="LEVEL:FILE=SOURCE[,SOURCE]",
                        help="a view, relative to the views folder, and the files that it was made from")
    parser.add_argument("--previous", metavar="RELEASE=MANIFEST",
                        help="a released manifest whose checksums each view is compared with")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        previous = None
        if args.previous:
            release, manifest = args.previous.split("=", 1)
            with open(manifest, newline="") as handle:
                previous = {row["file"]: row["sha256"] for row in csv.DictReader(handle)}
            print("views-manifest: checksums compared with release %s (%s, %d files)" % (release, manifest, len(previous)))

        levels = {}
        for entry in args.level:
            level, results, signoff = entry.split("=")
            report = signoff_report(signoff)
            levels[level] = {"results": results, "report": report}
            print("views-manifest: %s from %s, sign-off %s (%s, %d of %d checks passed)"
                  % (level, results, report["path"], report["verdict"], report["passed"], report["checks"]))

        rows = []
        failures = []
        for entry in args.view:
            name, sources = entry.split("=", 1)
            level, view = name.split(":", 1)
            if level not in levels:
                raise ManifestError("view %s names an unknown level %s" % (view, level))
            path = os.path.join(args.views, view)
            record = os.path.join(args.views, ".records", view)
            if not os.path.isfile(path):
                raise ManifestError("no view %s" % path)
            if not os.path.isfile(record):
                raise ManifestError("no record of the commit that made %s" % path)
            commit, tree = open(record).read().split()

            # Compare each source with what the sign-off report judged
            judged = []
            for source in sources.split(","):
                if not os.path.isfile(source):
                    raise ManifestError("source %s of %s is gone" % (source, view))
                digest = levels[level]["report"]["inputs"].get(os.path.realpath(source))
                if digest is None:
                    judged.append("%s not named" % source)
                elif digest == sha256(source):
                    judged.append("%s judged" % source)
                else:
                    judged.append("%s changed since" % source)
                    failures.append("%s changed after the sign-off run that judged it (%s)"
                                    % (source, levels[level]["report"]["path"]))
            report = levels[level]["report"]
            rows.append({
                "file": view,
                "bytes": os.path.getsize(path),
                "sha256": sha256(path),
                "level": level,
                "commit": commit,
                "tree": tree,
                "results": levels[level]["results"],
                "sources": "; ".join(judged),
                "signoff_report": report["path"],
                "signoff_verdict": "%s, %d of %d checks passed" % (report["verdict"], report["passed"], report["checks"]),
            })

            # Say whether the view is the one that the previous release handed off
            if previous is not None:
                if view not in previous:
                    rows[-1]["release_" + release] = "new"
                elif previous[view] == rows[-1]["sha256"]:
                    rows[-1]["release_" + release] = "same checksum"
                else:
                    rows[-1]["release_" + release] = "changed"
            print("views-manifest: %-32s %12d bytes  %s" % (view, rows[-1]["bytes"], rows[-1]["sha256"][:16]))
    except (ManifestError, OSError, ValueError) as error:
        print("FAIL views-manifest: %s" % error)
        return 1

    for failure in failures:
        print("FAIL views-manifest: %s" % failure)
    if failures:
        return 1

    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)
    print("views-manifest: written %s, %d files" % (args.out, len(rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
