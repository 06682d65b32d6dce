#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
import math
import re
import sys

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
DEF_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY",
              "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
UTILIZATION_TOLERANCE = 1.5
MAX_CHANNEL = 40.0
CHAIN_SPREAD = 0.10
CLOCK_PASS_PINS = ("CLK", "A")
TIE_PREFIX = "sg13g2_tie"
REPEATER_PREFIXES = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")


def read_config(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for raw in open(path):
            words = raw.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "rects": []}
            elif pin is not None and words[0] == "DIRECTION":
                macros[name]["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                macros[name]["pins"][pin]["use"] = words[1].rstrip(";")
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                macros[name]["pins"][pin]["rects"].append((layer, box))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [],
              "special_layers": set(), "die": None, "units": 1000}
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = int(units.group(1))
    scale = float(design["units"])
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x) / scale, int(y) / scale,
                               (int(x) + int(count_x) * int(step_x)) / scale, int(y) / scale, site))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            component = {"master": master, "status": None, "x": 0.0, "y": 0.0, "orient": "N"}
            if place:
                component["status"] = place.group(1)
                component["x"] = int(place.group(2)) / scale
                component["y"] = int(place.group(3)) / scale
                component["orient"] = place.group(4)
            design["components"][unescape(name)] = component
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, net, rest = match.groups()
            use = re.search(r"\+\s+USE\s+(\S+)", rest)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
            pin = {"net": unescape(net), "use": use.group(1) if use else "SIGNAL",
                   "direction": direction.group(1) if direction else "", "shapes": []}
            layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            places = re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            for index, (layer, x0, y0, x1, y1) in enumerate(layers):
                if index < len(places):
                    px, py = int(places[index][0]), int(places[index][1])
                    pin["shapes"].append((layer, (px + int(x0)) / scale, (py + int(y0)) / scale,
                                          (px + int(x1)) / scale, (py + int(y1)) / scale))
            design["pins"].setdefault(unescape(name), pin)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, rest = match.groups()
            body = rest.split("+")[0]
            connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
            routed_layers = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest)
            design["nets"][unescape(name)] = {"connections": connections, "layers": set(routed_layers)}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+", section.group(1)))
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" not in entry:
                continue
            for x0, y0, x1, y1 in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                design["blockages"].append(tuple(int(value) / scale for value in (x0, y0, x1, y1)))
    return design


def bounding_box(component, size):
    width, height = size
    if DEF_ORIENT.get(component["orient"], "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Checker:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        if condition:
            print(f"  ok    {message}")
        else:
            print(f"  FAIL  {message}")
            self.failures.append(message)


def core_box(design):
    rows = design["rows"]
    if not rows:
        return design["die"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows))


def check_outline(checker, design, macros, settings, row_height, level):
    print("outline")
    x0, y0, x1, y1 = core_box(design)
    y1 += row_height
    core_area = (x1 - x0) * (y1 - y0)
    row_master = settings.get("OUTLINE_MACRO_ROW")
    if row_master:
        # the partition row takes the full width, and the cells fill the band below it
        row_height_um = math.ceil(macros[row_master]["size"][1] / row_height - 1e-6) * row_height
        core_area -= (x1 - x0) * row_height_um
    cell_area = 0.0
    ties = 0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            checker.check(False, f"{name} has a master ({component['master']}) that no LEF gives")
            continue
        if component["master"].startswith(TIE_PREFIX):
            ties += 1
        elif master["class"] == "CORE" or (master["class"] == "BLOCK" and not row_master):
            cell_area += master["size"][0] * master["size"][1]
    utilization = 100.0 * cell_area / core_area
    target = float(settings.get("OUTLINE_UTILIZATION", "0"))
    checker.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"utilization {utilization:.1f}% at the floorplan without {ties} tie cells, "
                  f"target {target:.0f}% +- {UTILIZATION_TOLERANCE}")
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = max(width, height) / min(width, height)
    if level == "part":
        checker.check(aspect <= 2.0, f"die {width:.2f} x {height:.2f} um, aspect {aspect:.2f} (at most 2)")
    else:
        print(f"  note  die {width:.2f} x {height:.2f} um, utilization taken over the spine band")
    return utilization


def check_macros(checker, design, macros, settings, row_height):
    print("macros")
    halo = float(settings.get("MACRO_HALO", "0"))
    x0, y0, x1, y1 = design["die"]
    core = core_box(design)
    core = (core[0], core[1], core[2], core[3] + row_height)
    placed = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or master["class"] != "BLOCK":
            continue
        orient = DEF_ORIENT.get(component["orient"], component["orient"])
        box = bounding_box(component, master["size"])
        placed.append((name, component, box))
        checker.check(component["status"] in ("FIXED", "FIRM", "PLACED"), f"{name} is placed")
        checker.check(orient in ("R0", "MX"), f"{name} is {orient} (R0 or MX, never turned)")
        checker.check(box[0] >= x0 and box[1] >= y0 and box[2] <= x1 and box[3] <= y1, f"{name} lies inside the die")
        if halo > 0:
            wanted = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                      min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
            covered = any(block[0] <= wanted[0] + 0.01 and block[1] <= wanted[1] + 0.01
                          and block[2] >= wanted[2] - 0.01 and block[3] >= wanted[3] - 0.01
                          for block in design["blockages"])
            checker.check(covered, f"{name} has a placement keep-out of {halo} um")
    for index, (name, _, box) in enumerate(placed):
        for other, _, other_box in placed[index + 1:]:
            checker.check(not overlap(box, other_box), f"{name} and {other} do not overlap")
    return placed


def check_bank_sides(checker, placed, macros, settings):
    print("macro pin sides")
    pattern = settings.get("BANK_INDEX_REGEXP", "").replace("\\\\", "\\")
    banks = {}
    for name, component, box in placed:
        if component["master"] != settings.get("BANK_MASTER"):
            continue
        match = re.search(pattern, name)
        if match:
            banks[int(match.group(1))] = (name, component, box)
    checker.check(len(banks) == 4, f"found {len(banks)} banks by macro number (4)")
    if len(banks) != 4:
        return
    lef = macros[settings["BANK_MASTER"]]
    signal_y = [rect[1][1] for pin in lef["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    pins_at_bottom = max(signal_y) < lef["size"][1] / 2
    checker.check(pins_at_bottom, "bank signal pins lie on the bottom edge of the LEF")
    for macro, (name, component, box) in sorted(banks.items()):
        orient = DEF_ORIENT.get(component["orient"], component["orient"])
        facing = "south" if (orient == "R0") == pins_at_bottom else "north"
        wanted = "south" if macro < 2 else "north"
        checker.check(facing == wanted, f"{name} (stack {macro // 2}) faces its pins {facing}, toward the band")
    reorder_orient = settings.get("REORDER_ORIENT")
    for name, component, box in placed:
        if component["master"] == settings.get("REORDER_MASTER") and reorder_orient:
            orient = DEF_ORIENT.get(component["orient"], component["orient"])
            checker.check(orient == reorder_orient, f"{name} is {orient} ({reorder_orient}, pins toward the separation logic)")
    north = min(banks[0][2][1], banks[1][2][1])
    south = max(banks[2][2][3], banks[3][2][3])
    checker.check(north > south, f"stack 0 lies north of stack 1, band {north - south:.2f} um")
    gap = banks[3][2][0] - banks[2][2][2]
    wanted_gap = float(settings.get("BANK_GAP", "0"))
    checker.check(abs(gap - wanted_gap) <= 1.0, f"routing gap between the lower banks {gap:.2f} um ({wanted_gap})")


def check_partition_row(checker, placed, macros, design, max_channel):
    print("partition row")
    row = sorted(placed, key=lambda item: item[2][0])
    names = [name for name, _, _ in row]
    checker.check(names == sorted(names, key=lambda name: [int(part) if part.isdigit() else part
                                                           for part in re.split(r"(\d+)", name)]),
                  f"partitions west to east: {', '.join(names)}")
    for (name, _, box), (other, _, other_box) in zip(row, row[1:]):
        channel = other_box[0] - box[2]
        checker.check(0 <= channel <= max_channel, f"channel {name} to {other} {channel:.2f} um (at most {max_channel})")
    core = core_box(design)
    top = max(box[3] for _, _, box in row)
    checker.check(all(abs(box[3] - top) < 0.01 for _, _, box in row), f"partitions in one row, top edge at {top:.2f} um")
    for name, component, box in row:
        lef = macros[component["master"]]
        signal_y = [rect[1][3] for pin in lef["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
        south = DEF_ORIENT.get(component["orient"]) == "R0" and signal_y and max(signal_y) < 1.0
        checker.check(south, f"{name} faces its pins south, to the spine")


def check_keepout(checker, design, macros, placed, settings):
    halo = float(settings.get("MACRO_HALO", "0"))
    intruders = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or master["class"] != "CORE" or component["status"] is None:
            continue
        box = bounding_box(component, master["size"])
        shrunk = (box[0] + 0.01, box[1] + 0.01, box[2] - 0.01, box[3] - 0.01)
        for macro_name, _, macro_box in placed:
            grown = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
            if overlap(shrunk, grown):
                intruders.append(f"{name} at {macro_name}")
    checker.check(not intruders, f"no cell inside a macro keep-out ({len(intruders)} found"
                  + (f", first {intruders[0]})" if intruders else ")"))


def check_capture(checker, design, macros, placed, settings):
    depth = float(settings.get("CAPTURE_DEPTH", "0"))
    if depth <= 0:
        return
    halo = float(settings.get("MACRO_HALO", "0"))
    components = design["components"]
    net_of_pin = {}
    for name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            net_of_pin[(inst, pin)] = name
    for name, component, box in placed:
        lef = macros[component["master"]]
        registers = set()
        for pin in lef["pins"]:
            if "_DOUT" not in pin or (name, pin) not in net_of_pin:
                continue
            nets = [net_of_pin[(name, pin)]]
            for _ in range(3):
                following = []
                for net in nets:
                    for inst, load in design["nets"][net]["connections"]:
                        master = macros.get(components.get(inst, {}).get("master", ""))
                        if inst in ("PIN", name) or master is None:
                            continue
                        if master["pins"].get(load, {}).get("direction") != "INPUT":
                            continue
                        if "CLK" in master["pins"]:
                            if load == "D":
                                registers.add(inst)
                            continue
                        following += [net_of_pin[(inst, out)] for out, info in master["pins"].items()
                                      if info["direction"] == "OUTPUT" and (inst, out) in net_of_pin]
                nets = following
        orient = DEF_ORIENT.get(component["orient"], component["orient"])
        far = []
        for register in registers:
            y = components[register]["y"]
            if orient == "R0":
                distance = box[1] - y - 3.78
            else:
                distance = y - box[3]
            if distance > depth + 0.01 or distance < -0.01:
                far.append(register)
        checker.check(registers and not far, f"{len(registers)} capture registers of {name} within {depth} um of its pins"
                      + (f" ({len(far)} farther, first {far[0]})" if far else ""))


def expected_side(port, settings):
    for side in ("WEST", "EAST", "NORTH"):
        for pattern in settings.get(f"PINS_{side}", "").split():
            if fnmatch.fnmatchcase(port, pattern):
                return side.lower()
    return "south"


def check_pins(checker, design, macros, settings):
    print("pins")
    halo = float(settings.get("MACRO_HALO", "0"))
    x0, y0, x1, y1 = design["die"]
    max_layer = settings.get("MAX_ROUTING_LAYER", "Metal5")
    misplaced = []
    high = []
    count = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        if not pin["shapes"]:
            misplaced.append(f"{name} unplaced")
            continue
        layer, px0, py0, px1, py1 = pin["shapes"][0]
        sides = []
        if abs(py0 - y0) < 0.01:
            sides.append("south")
        if abs(py1 - y1) < 0.01:
            sides.append("north")
        if abs(px0 - x0) < 0.01:
            sides.append("west")
        if abs(px1 - x1) < 0.01:
            sides.append("east")
        wanted = expected_side(name, settings)
        if wanted not in sides:
            misplaced.append(f"{name} on {','.join(sides) or 'no edge'}, wanted {wanted}")
        if ROUTING_LAYERS.index(layer) > ROUTING_LAYERS.index(max_layer):
            high.append(f"{name} on {layer}")
    core = core_box(design)
    blocked = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or master["class"] != "BLOCK" or component["status"] is None:
            continue
        box = bounding_box(component, master["size"])
        if box[1] - core[1] < 20.0:
            blocked.append((name, box[0] - halo, box[2] + halo))
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        _, px0, py0, px1, _ = pin["shapes"][0]
        for macro, x0, x1 in blocked:
            if abs(py0 - y0) < 0.01 and x0 < px1 and px0 < x1:
                misplaced.append(f"{name} below {macro}")
    checker.check(not misplaced, f"{count} signal pins on their edges, none below a macro on the south edge"
                  + (f" ({len(misplaced)} misplaced, first {misplaced[0]})" if misplaced else ""))
    checker.check(not high, f"signal pins at or below {max_layer}" + (f" (first {high[0]})" if high else ""))


def check_layers(checker, design, settings):
    print("routing layers")
    checker.check(settings.get("MAX_ROUTING_LAYER") == "Metal5", f"signal routing ends at {settings.get('MAX_ROUTING_LAYER')} (Metal5)")
    checker.check(settings.get("MIN_ROUTING_LAYER") == "Metal2", f"signal routing starts at {settings.get('MIN_ROUTING_LAYER')} (Metal2)")
    supply_top = settings.get("SUPPLY_TOP_LAYER", "TopMetal1")
    allowed = ROUTING_LAYERS[:ROUTING_LAYERS.index(supply_top) + 1]
    extra = sorted(layer for layer in design["special_layers"] if layer not in allowed)
    checker.check(not extra, f"supply wires at or below {supply_top}" + (f" (found {extra})" if extra else ""))
    signal_high = [name for name, net in design["nets"].items()
                   if any(layer in ROUTING_LAYERS and ROUTING_LAYERS.index(layer) > ROUTING_LAYERS.index("Metal5")
                          for layer in net["layers"])]
    checker.check(not signal_high, f"signal wires at or below Metal5 ({len(signal_high)} above)")


def check_chains(checker, design, macros, settings):
    print("scan chains")
    scan_masters = {pair.split(":")[1] for pair in settings.get("SCAN_FLOP_MAP", "").split()}
    first_stage = settings.get("SCAN_SYNC_FIRST_STAGE", "").split()
    max_length = int(settings.get("SCAN_MAX_LENGTH", "300"))
    components = design["components"]
    nets_of_pin = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            nets_of_pin[(inst, pin)] = net_name
    loads = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            if inst == "PIN":
                continue
            if (pin == "SCD" and components.get(inst, {}).get("master") in scan_masters) or \
               (pin == "D" and components.get(inst, {}).get("master") == "sg13g2_dllrq_1"):
                loads.setdefault(net_name, []).append(inst)
    driver_of = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            if inst == "PIN":
                continue
            master = macros.get(components.get(inst, {}).get("master", ""))
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver_of[net_name] = (inst, pin)

    def chain_next(net_name):
        # search the net and the repeater tree below it for the next scan load
        found, ports, queue, visited = [], [], [net_name], set()
        passes.clear()
        while queue:
            current = queue.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            found += loads.get(current, [])
            for inst, pin in design["nets"].get(current, {"connections": []})["connections"]:
                if inst == "PIN":
                    if re.fullmatch(r"scan_out\[\d+\]", pin):
                        ports.append(pin)
                    continue
                master = components.get(inst, {}).get("master", "")
                if pin == "A" and master.startswith(REPEATER_PREFIXES):
                    queue.append(nets_of_pin.get((inst, "X")) or nets_of_pin.get((inst, "Y")))
                elif macros.get(master, {}).get("class") == "BLOCK" and re.fullmatch(r"scan_in\[\d+\]", pin):
                    passes.append(inst)
                    queue.append(nets_of_pin.get((inst, "scan_out" + pin[7:])))
        return found, ports

    def clock_root(net_name):
        for _ in range(64):
            net = design["nets"].get(net_name)
            if net is None:
                return net_name
            ports = [pin for inst, pin in net["connections"] if inst == "PIN"]
            if ports and design["pins"].get(ports[0], {}).get("direction") == "INPUT":
                return ports[0]
            if net_name not in driver_of:
                return net_name
            inst, _ = driver_of[net_name]
            step = None
            for pin in CLOCK_PASS_PINS:
                if (inst, pin) in nets_of_pin:
                    step = nets_of_pin[(inst, pin)]
                    break
            if step is None:
                return net_name
            net_name = step
        return net_name

    scan_ins = sorted((name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)),
                      key=lambda name: int(name[8:-1]))
    wanted_chains = settings.get("SCAN_CHAINS")
    if wanted_chains:
        checker.check(len(scan_ins) == int(wanted_chains), f"{len(scan_ins)} scan inputs ({wanted_chains} chains planned)")
    lengths = []
    passes = []
    passed_through = 0
    seen = set()
    crossing_faults = []
    end_faults = []
    broken = []
    for port in scan_ins:
        net_name = design["pins"][port]["net"]
        length = 0
        previous_root = None
        latch_pending = False
        out_ports = []
        through_block = False
        for _ in range(100000):
            chain_loads, out_ports = chain_next(net_name)
            through_block = through_block or bool(passes)
            if len(chain_loads) != 1:
                if len(chain_loads) > 1:
                    broken.append(f"{port} forks after {length} flops")
                break
            inst = chain_loads[0]
            master = components[inst]["master"]
            if master == "sg13g2_dllrq_1":
                latch_pending = True
                net_name = nets_of_pin.get((inst, "Q"))
                continue
            root = clock_root(nets_of_pin.get((inst, "CLK"), ""))
            if previous_root is not None and root != previous_root and not latch_pending:
                crossing_faults.append(f"{inst} after a {previous_root} flop")
            previous_root = root
            latch_pending = False
            if inst in seen:
                broken.append(f"{port} loops at {inst}")
                break
            seen.add(inst)
            length += 1
            last = inst
            net_name = nets_of_pin.get((inst, "Q"))
        if not out_ports:
            broken.append(f"{port} ends without a scan output after {length} flops")
        elif out_ports[0] != "scan_out" + port[7:]:
            broken.append(f"{port} ends at {out_ports[0]}")
        if length and any(fnmatch.fnmatchcase(last, pattern) for pattern in first_stage):
            end_faults.append(f"{port} ends on {last}")
        if through_block and length == 0:
            passed_through += 1
        else:
            lengths.append(length)
    flops = [name for name, component in components.items() if component["master"] in scan_masters]
    unchained = len(flops) - len(seen & set(flops))
    checker.check(bool(lengths), f"{len(lengths)} chains traced from the scan inputs, "
                  f"{passed_through} more run through partitions")
    if not lengths:
        return
    longest, shortest = max(lengths), min(lengths)
    checker.check(not broken, "every chain runs from scan_in[i] to scan_out[i]"
                  + (f" ({len(broken)} faults, first {broken[0]})" if broken else ""))
    checker.check(unchained == 0, f"all {len(flops)} scan flops are on a chain ({unchained} left out)")
    checker.check(longest <= max_length, f"longest chain {longest} flops (at most {max_length})")
    checker.check(longest - shortest <= CHAIN_SPREAD * longest,
                  f"chains from {shortest} to {longest} flops (within {CHAIN_SPREAD:.0%})")
    checker.check(not end_faults, "no chain ends on a synchronizer's first stage"
                  + (f" (first {end_faults[0]})" if end_faults else ""))
    checker.check(not crossing_faults, "a lockup latch stands at every clock domain change"
                  + (f" ({len(crossing_faults)} missing, first {crossing_faults[0]})" if crossing_faults else ""))


def check_scan_enable(checker, design, max_fanout):
    print("scan enable")
    nets = design["nets"]
    net_of_pin = {}
    for name, net in nets.items():
        for inst, pin in net["connections"]:
            net_of_pin[(inst, pin)] = name
    components = design["components"]
    level = [design["pins"]["scan_en"]["net"]] if "scan_en" in design["pins"] else []
    enables, widest, depth = 0, 0, 0
    while level and depth < 64:
        following = []
        for name in level:
            loads = [(inst, pin) for inst, pin in nets[name]["connections"]
                     if inst != "PIN" and pin in ("A", "SCE", "GATE", "SCD", "D", "B")]
            widest = max(widest, len(loads))
            for inst, pin in loads:
                master = components[inst]["master"]
                if pin == "SCE":
                    enables += 1
                elif pin == "A" and master.startswith(REPEATER_PREFIXES):
                    following.append(net_of_pin.get((inst, "X")) or net_of_pin.get((inst, "Y")))
        level = [name for name in following if name]
        depth += 1
    wanted = sum(1 for (inst, pin) in net_of_pin if pin == "SCE")
    checker.check(enables == wanted and enables > 0, f"scan_en reaches {enables} of {wanted} scan enables")
    checker.check(widest <= max_fanout, f"scan_en tree of {depth} levels, at most {widest} loads a net (at most {max_fanout})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chains", type=int, help="planned number of chains")
    parser.add_argument("--legalized", action="store_true",
                        help="placement is legal and repaired: no cell in a keep-out, a buffer tree on scan_en")
    args = parser.parse_args()

    print(f"check_floorplan: {args.level}, {args.placed}")
    settings = read_config(args.config)
    if args.chains:
        settings["SCAN_CHAINS"] = str(args.chains)
    macros = read_lefs(args.lef)
    row_height = 3.78
    for master in macros.values():
        if master["class"] == "CORE":
            row_height = master["size"][1]
            break
    checker = Checker()
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    check_outline(checker, floorplan, macros, settings, row_height, args.level)
    macro_list = check_macros(checker, placed, macros, settings, row_height)
    if args.level == "part":
        check_bank_sides(checker, macro_list, macros, settings)
    else:
        check_partition_row(checker, macro_list, macros, placed, MAX_CHANNEL)
    if args.legalized:
        check_keepout(checker, placed, macros, macro_list, settings)
        check_capture(checker, placed, macros, macro_list, settings)
    check_pins(checker, placed, macros, settings)
    check_layers(checker, placed, settings)
    check_chains(checker, placed, macros, settings)
    if args.legalized:
        check_scan_enable(checker, placed, 8)
    if checker.failures:
        print(f"check_floorplan: FAIL, {len(checker.failures)} of the checks above missed")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
