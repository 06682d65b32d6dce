#!/usr/bin/env python3
"""Decap, spare cell, channel and pin side targets of a placed or routed level."""

import argparse
import fnmatch
import math
import os
import re
import sys

from check_floorplan import bounding_box, read_def, read_lefs

DECAP_SHARE = 0.04
SPARE_SHARE = 0.02
SPARE_REACH = 150.0
MAX_CHANNEL = 40.0
PARTITION_MASTER = "ctp_part"
DECAP_PREFIX = "sg13g2_decap_"
FILL_PREFIX = "sg13g2_fill_"
ANTENNA_PREFIX = "sg13g2_antenna"
SPARE_PREFIX = "spare_"
TIE_PREFIX = "sg13g2_tie"
OUTPUTS = ("X", "Y", "Q", "Q_N")

# Cells that pass a scan chain on: repair's buffers and inverters, and lockup latches
REPEATER = re.compile(r"sg13g2_(buf_|inv_|dlygate|dllrq_)")
FLOP = re.compile(r"sg13g2_s?df")
SCAN_FLOP = re.compile(r"sg13g2_sdf")

# Spare cells closer than this to each other form one group
SPARE_LINK = 20.0

# Spare cells are named spare_<group>_<index> and spare_<group>_tie_<level>
SPARE_NAME = re.compile(r"spare_(\d+)_")

# Port sides of each level, first match wins
SIDES = {
    "top": [("cam_*", "west"), ("dep_*", "east"), ("*", "south")],
    "part": [("*", "south")],
}


class Results:
    def __init__(self):
        self.failed = []
        self.count = 0

    def report(self, name, passed, message):
        self.count += 1
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, message), flush=True)
        if not passed:
            self.failed.append(name)


def center(component, size):
    box = bounding_box(component, size)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def standard_cells(design, lefs):
    cells = {}
    for name, component in design["components"].items():
        master = lefs.get(component["master"])
        if master is None:
            raise ValueError("no LEF for %s of %s" % (component["master"], name))
        if master["class"] != "CORE" or component["master"].startswith(FILL_PREFIX):
            continue
        if component["status"] is None:
            raise ValueError("%s is not placed" % name)
        cells[name] = (component, master["size"])
    return cells


def check_decap(results, cells, level):
    area = sum(size[0] * size[1] for component, size in cells.values()
               if not component["master"].startswith(DECAP_PREFIX))
    decap = sum(size[0] * size[1] for component, size in cells.values()
                if component["master"].startswith(DECAP_PREFIX))
    share = decap / area if area else 0.0
    message = "%.0f um2 of %s* against %.0f um2 of other standard cells, %.2f%% (at least %.0f%%)" % (
        decap, DECAP_PREFIX, area, 100 * share, 100 * DECAP_SHARE)
    if level != "part":
        print("note decap: %s, judged in each partition only" % message)
        return
    if decap == 0:
        message = "the layout holds no %s* cells yet, so the share is 0%% (at least %.0f%%)" % (
            DECAP_PREFIX, 100 * DECAP_SHARE)
    results.report("decap", share >= DECAP_SHARE, message)


def spare_groups(spares):
    groups = []
    for name, point in spares.items():
        joined = [group for group in groups
                  if any(math.dist(point, other) <= SPARE_LINK for other in group["points"])]
        merged = {"names": [name], "points": [point]}
        for group in joined:
            merged["names"] += group["names"]
            merged["points"] += group["points"]
            groups.remove(group)
        groups.append(merged)
    return groups


def spare_group(name):
    match = SPARE_NAME.match(name)
    if not match:
        raise ValueError("spare cell %s has no group number in its name" % name)
    return int(match.group(1))


def short_master(master):
    return master[len("sg13g2_"):] if master.startswith("sg13g2_") else master


def pin_nets(design):
    nets = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            nets[(instance, pin)] = net_name
    return nets


def scan_link_only(design, nets, net_name, driver, seen):
    """Whether a net feeds nothing but scan data inputs and scan_out ports."""
    if net_name in seen:
        return True
    seen.add(net_name)
    for instance, pin in design["nets"][net_name]["connections"]:
        if (instance, pin) == driver or pin == "SCD" or pin.startswith("scan_in"):
            continue
        if instance == "PIN":
            if not pin.startswith("scan_out"):
                return False
            continue
        master = design["components"].get(instance, {}).get("master", "")
        if not REPEATER.match(master):
            return False
        outputs = [(instance, name) for name in OUTPUTS if (instance, name) in nets]
        if not outputs or not all(scan_link_only(design, nets, nets[output], output, seen) for output in outputs):
            return False
    return True


def check_spares(results, design, cells):
    ties = {name for name, item in cells.items()
            if name.startswith(SPARE_PREFIX) and item[0]["master"].startswith(TIE_PREFIX)}
    spares = {name: center(*item) for name, item in cells.items() if name.startswith(SPARE_PREFIX) and name not in ties}
    spare_flops = [name for name in spares if SCAN_FLOP.match(cells[name][0]["master"])]
    logic = {name: item for name, item in cells.items()
             if not item[0]["master"].startswith((DECAP_PREFIX, ANTENNA_PREFIX)) and not name.startswith(SPARE_PREFIX)}
    needed = math.ceil(SPARE_SHARE * len(logic))
    if not spares:
        results.report("spares", False, "the layout holds no spare gates or flops yet (at least %d for %d cells, %.0f%%)"
                       % (needed, len(logic), 100 * SPARE_SHARE))
        results.report("spare flops", False, "no spare scan flops")
        results.report("spare reach", False, "no spare groups, so no flop is within %.0f um of one" % SPARE_REACH)
        return

    # Find the spares that a patch has taken
    # A spare counts as used once an output drives anything but the scan
    # chain that the spare step stitched its flop into.
    nets = pin_nets(design)
    used = set()
    for name in spares:
        for output in OUTPUTS:
            net = nets.get((name, output))
            if net is not None and not scan_link_only(design, nets, net, (name, output), set()):
                used.add(name)
    unused = len(spares) - len(used)

    # List the spares by kind
    kinds = {}
    for name in spares:
        master = cells[name][0]["master"]
        count = kinds.setdefault(master, [0, 0])
        count[1 if name in used else 0] += 1
    for master in sorted(kinds):
        print("note spare inventory: %s %d unused, %d used" % (master, kinds[master][0], kinds[master][1]))

    # List the used spares by group
    used_groups = {}
    for name in sorted(used, key=lambda name: (spare_group(name), len(name), name)):
        kinds_used = used_groups.setdefault(spare_group(name), {})
        master = short_master(cells[name][0]["master"])
        kinds_used[master] = kinds_used.get(master, 0) + 1
    if not used_groups:
        print("note spare used: none")
    for group in sorted(used_groups):
        print("note spare used: group %d: %s" % (group, ", ".join(
            "%s %d" % (master, count) for master, count in used_groups[group].items())))

    results.report("spares", unused >= needed,
                   "%d unused spare gates and flops (%d used, %d tie cells not counted) for %d other cells, %.2f%% "
                   "(at least %d, %.0f%%)" % (unused, len(used), len(ties), len(logic), 100.0 * unused / len(logic),
                                              needed, 100 * SPARE_SHARE))

    unused_flops = [name for name in spare_flops if name not in used]
    results.report("spare flops", bool(unused_flops), "%d spare scan flops, %d of them used"
                   % (len(spare_flops), len(spare_flops) - len(unused_flops)))

    # Measure every flop against the groups that still hold an unused spare flop
    # A group here is a cluster of spares as placed, so a member that
    # legalization pushed away gives no reach. A used spare flop is a
    # register of the design now, and needs a spare flop within reach like
    # every other flop.
    groups = [group for group in spare_groups(spares) if any(name in unused_flops for name in group["names"])]
    flops = {name: center(*item) for name, item in logic.items() if FLOP.match(item[0]["master"])}
    flops.update((name, spares[name]) for name in spare_flops if name in used)
    worst_name, worst = None, 0.0
    far = 0
    for name, point in flops.items():
        distance = min((math.dist(point, other) for group in groups for other in group["points"]),
                       default=math.inf)
        if distance > SPARE_REACH:
            far += 1
        if distance > worst:
            worst_name, worst = name, distance
    results.report("spare reach", far == 0 and bool(groups),
                   "%d groups with an unused spare flop, %d of %d flops (%d used spare flops among them) "
                   "farther than %.0f um, farthest %s at %.1f um"
                   % (len(groups), far, len(flops), len(spare_flops) - len(unused_flops), SPARE_REACH,
                      worst_name, worst))


def check_channels(results, design, lefs, level):
    if level != "top":
        print("note channels: a partition has no channels")
        return
    size = lefs.get(PARTITION_MASTER, {}).get("size")
    blocks = sorted((bounding_box(component, size), name) for name, component in design["components"].items()
                    if component["master"] == PARTITION_MASTER)
    if size is None or len(blocks) < 2:
        results.report("channels", False, "found %d placed %s instances and %s LEF"
                       % (len(blocks), PARTITION_MASTER, "its" if size else "no"))
        return
    widths = []
    for (box, name), (other_box, other) in zip(blocks, blocks[1:]):
        width = other_box[0] - box[2]
        aligned = abs(other_box[1] - box[1]) < 0.01
        widths.append((width, name, other, aligned))
    worst = max(widths)
    passed = all(0 <= width <= MAX_CHANNEL and aligned for width, name, other, aligned in widths)
    results.report("channels", passed, "%s; widest %.2f um between %s and %s (at most %.0f um, one row)"
                   % (", ".join("%s-%s %.2f um%s" % (name, other, width, "" if aligned else " off the row")
                                for width, name, other, aligned in widths),
                      worst[0], worst[1], worst[2], MAX_CHANNEL))


def check_pin_sides(results, design, level):
    x0, y0, x1, y1 = design["die"]
    wrong = []
    count = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        wanted = next(side for pattern, side in SIDES[level] if fnmatch.fnmatchcase(name, pattern))
        if not pin["shapes"]:
            wrong.append("%s unplaced" % name)
            continue
        sides = set()
        for layer, px0, py0, px1, py1 in pin["shapes"]:
            if abs(py0 - y0) < 0.01:
                sides.add("south")
            if abs(py1 - y1) < 0.01:
                sides.add("north")
            if abs(px0 - x0) < 0.01:
                sides.add("west")
            if abs(px1 - x1) < 0.01:
                sides.add("east")
        if sides != {wanted}:
            wrong.append("%s on %s, not %s" % (name, "/".join(sorted(sides)) or "no edge", wanted))
    results.report("pin sides", count > 0 and not wrong, "%d signal pins, %d off their side%s"
                   % (count, len(wrong), " (first %s)" % wrong[0] if wrong else ""))


def check_pin_positions(results, design, path):
    fixed = {}
    for line in open(path):
        match = re.match(r"place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\}", line)
        if match:
            fixed[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
        elif line.strip() and not line.startswith("#"):
            raise ValueError("unparsed line in %s: %s" % (path, line.strip()))
    moved = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in fixed or len(pin["shapes"]) != 1:
            moved.append("%s has %s" % (name, "no fixed position" if name not in fixed else "%d shapes" % len(pin["shapes"])))
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        want_layer, want_x, want_y = fixed.pop(name)
        if layer != want_layer or abs((x0 + x1) / 2 - want_x) > 0.001 or abs((y0 + y1) / 2 - want_y) > 0.001:
            moved.append("%s at %s (%.3f %.3f), fixed at %s (%.3f %.3f)" % (
                name, layer, (x0 + x1) / 2, (y0 + y1) / 2, want_layer, want_x, want_y))
    moved += ["%s fixed but not in the layout" % name for name in sorted(fixed)]
    signal = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    results.report("pin positions", bool(signal) and not moved,
                   "%d signal pins against %s, %d moved%s" % (len(signal), path, len(moved),
                                                      " (first %s)" % moved[0] if moved else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("part", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pin-positions", help="fixed pin positions that the layout must keep")
    args = parser.parse_args()

    results = Results()
    try:
        for path in [args.def_file] + args.lef + ([args.pin_positions] if args.pin_positions else []):
            if not os.path.isfile(path):
                raise ValueError("missing file %s" % path)
        print("targets: reading %s" % args.def_file, flush=True)
        design = read_def(args.def_file)
        lefs = read_lefs(args.lef)
        cells = standard_cells(design, lefs)
        print("targets: %d components, %d standard cells without fill" % (len(design["components"]), len(cells)))

        check_decap(results, cells, args.level)
        check_spares(results, design, cells)
        check_channels(results, design, lefs, args.level)
        check_pin_sides(results, design, args.level)
        if args.pin_positions:
            check_pin_positions(results, design, args.pin_positions)
    except Exception as error:
        print("FAIL targets: the check stopped on %s: %s" % (type(error).__name__, error))
        return 1
    if results.failed:
        print("FAIL targets: %d of %d missed (%s)" % (len(results.failed), results.count, ", ".join(results.failed)))
        return 1
    print("PASS targets: all %d met" % results.count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
