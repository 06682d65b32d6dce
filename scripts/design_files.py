#!/usr/bin/env python3
"""Design file lists for sign-off"""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = "rtl/ctp_pkg.sv"
TOP_DESIGN = ROOT / "design.json"
PART_DESIGN = ROOT / "designs/ctp_part.json"


def read_list(name):
    """Files of an RTL list, one a line, with // and # comments."""
    path = ROOT / name
    if not path.is_file():
        sys.exit(f"design_files: {name} does not exist")
    files = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = re.sub(r"(//|#).*", "", line).strip()
        if not line:
            continue
        if line.startswith(("-", "+")):
            sys.exit(f"design_files: {name}:{number}: options are not supported in RTL lists ({line})")
        if not (ROOT / line).is_file():
            sys.exit(f"design_files: {name}:{number}: {line} does not exist")
        files.append(line)
    return files


def unique(files):
    return list(dict.fromkeys(files))


def expected():
    """{design file: {key path: list}} that the RTL lists give."""
    part = unique([PACKAGE, *read_list("rtl/part.f")])
    top_only = [name for name in read_list("rtl/top.f") if name not in part]
    top = json.loads(TOP_DESIGN.read_text())
    bench = top["bench"]["files"]
    return {
        TOP_DESIGN: {("files",): part + top_only},
        PART_DESIGN: {("files",): part, ("bench", "files"): unique([PACKAGE, *top_only, *bench])},
    }


def lookup(data, keys):
    for key in keys:
        data = data[key]
    return data


def main():
    parser = argparse.ArgumentParser(description="Keep the file lists of the design JSON files equal to rtl/part.f and rtl/top.f.")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--check", action="store_true", help="fail where a list differs")
    action.add_argument("--write", action="store_true", help="rewrite the lists")
    action.add_argument("--bench", action="store_true", help="print the bench's own files")
    arguments = parser.parse_args()

    if arguments.bench:
        print(" ".join(json.loads(TOP_DESIGN.read_text())["bench"]["files"]))
        return

    differences = 0
    for path, lists in expected().items():
        data, changed = json.loads(path.read_text()), False
        for keys, files in lists.items():
            *outer, last = keys
            held = lookup(data, outer)
            if held.get(last) == files:
                print(f"design_files: {path.relative_to(ROOT)} {'.'.join(keys)} matches the RTL lists")
                continue
            differences += 1
            if arguments.write:
                held[last], changed = files, True
                print(f"design_files: {path.relative_to(ROOT)} {'.'.join(keys)} rewritten")
            else:
                missing = [name for name in files if name not in held.get(last, [])]
                extra = [name for name in held.get(last, []) if name not in files]
                print(f"design_files: {path.relative_to(ROOT)} {'.'.join(keys)} differs from the RTL lists:"
                      f" missing {missing or 'none'}, extra {extra or 'none'}" + ("" if missing or extra else ", order differs"))
        if changed:
            path.write_text(json.dumps(data, indent=2) + "\n")
    if differences and not arguments.write:
        sys.exit("design_files: run 'make design-files' to bring the design files up to date")


if __name__ == "__main__":
    main()
