#!/usr/bin/env python3
"""Hand-off report of IR drop, power and test results for each level."""

import argparse
import fnmatch
import glob
import hashlib
import json
import os
import re
import sys

from ir_budget import LIMIT_PCT, POWER_SCALE
from pin_table import table

LAYOUT_SUFFIXES = (".def", ".gds", ".odb")


class ReportError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise ReportError(message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(entries, option):
    result = {}
    for entry in entries or []:
        name, separator, value = entry.partition("=")
        need(separator and name and value, "%s takes NAME=VALUE, not '%s'" % (option, entry))
        need(name not in result, "%s names %s twice" % (option, name))
        result[name] = value
    return result


def read_lines(path, what):
    need(os.path.isfile(path), "no %s (%s)" % (what, path))
    lines = open(path, errors="replace").read().splitlines()
    need(lines, "%s is empty (%s)" % (what, path))
    return lines


def number(pattern, text, what):
    match = re.search(pattern, text)
    need(match, "%s: no figure in '%s'" % (what, text))
    return match


def heading(text, mark):
    return [text, mark * len(text), ""]


def read_pending(path):
    rows = []
    if not path:
        return rows
    for line in read_lines(path, "list of open sign-off items"):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        need(reason.strip(), "%s: the row '%s' gives no reason" % (path, line))
        parts = key.split(":")
        if len(parts) in (2, 3):
            rows.append((parts, reason.strip()))
    return rows


def pending_reason(rows, level, check, items):
    """Reason of the rows that cover every failing item of a check, or None."""
    reasons = []
    for item in items:
        found = [reason for parts, reason in rows if fnmatch.fnmatch(level, parts[0]) and parts[1] == check
                 and (len(parts) == 2 or fnmatch.fnmatch(item, parts[2]))]
        if not found:
            return None
        reasons.extend(reason for reason in found if reason not in reasons)
    return "; ".join(reasons) if reasons else None


class Run:
    """One whole sign-off run of a level, read from its output folder."""

    def __init__(self, level, folder, label, root, config=None):
        self.level = level
        self.config = config or level
        self.folder = folder
        self.label = label
        self.root = root
        path = os.path.join(folder, "report.json")
        need(os.path.isfile(path), "%s: no sign-off report (%s)" % (level, path))
        self.report_path = path
        self.report = json.load(open(path))
        need(self.report.get("name") == self.config,
             "%s: %s is the report of %s" % (level, path, self.report.get("name")))
        need(not self.report.get("early"), "%s: %s is an early run" % (level, path))
        need(isinstance(self.report.get("checks"), dict), "%s: %s has no checks" % (level, path))
        need(isinstance(self.report.get("figures"), dict), "%s: %s has no figures" % (level, path))
        self.inputs = self.report.get("inputs", {})

    def check(self, name):
        check = self.report["checks"].get(name)
        need(check is not None, "%s: %s has no %s check" % (self.level, self.report_path, name))
        need("status" in check and isinstance(check.get("items"), list),
             "%s: the %s check of %s has no status or items" % (self.level, name, self.report_path))
        return check

    def item(self, check_name, item_name):
        for item in self.check(check_name)["items"]:
            if item.get("name") == item_name:
                need("status" in item and "text" in item,
                     "%s: item %s of %s has no status or text" % (self.level, item_name, check_name))
                return item
        raise ReportError("%s: the %s check of %s has no item %s" % (self.level, check_name, self.report_path,
                                                                     item_name))

    def figure(self, name):
        value = self.report["figures"].get(name)
        need(isinstance(value, (int, float)), "%s: %s has no figure %s" % (self.level, self.report_path, name))
        return float(value)

    def layouts(self):
        return {path: digest for path, digest in self.inputs.items() if path.endswith(LAYOUT_SUFFIXES)}

    def match_file(self, path):
        """How a file that a project check read stands to this run's inputs."""
        target = os.path.realpath(os.path.join(self.root, path))
        for name, digest in self.inputs.items():
            if os.path.realpath(os.path.join(self.root, name)) == target:
                if not os.path.isfile(target):
                    return "Run %s names this netlist, which is no longer on disk." % self.label, False
                if sha256(target) == digest:
                    return "Run %s judged the same netlist (same sha256)." % self.label, True
                return "The netlist changed after run %s judged it." % self.label, False
        folders = {os.path.dirname(os.path.realpath(os.path.join(self.root, name))) for name in self.layouts()}
        if os.path.dirname(target) in folders:
            return "The netlist lies in the results folder of the layout that run %s judged." % self.label, True
        if not self.layouts():
            return "Run %s names no layout, so the netlist is not tied to it by hash." % self.label, True
        return "The netlist is not from the layout that run %s judged." % self.label, False


class Level:
    def __init__(self, run):
        self.run = run
        self.lines = []
        self.missed = []
        self.children = {}

    def add(self, lines):
        self.lines.extend(lines)

    def miss(self, text):
        self.missed.append(text)


def log(text):
    print("handoff: %s" % text, flush=True)


def notes(check):
    lines = ["- Note of the run: %s." % note.rstrip(".") for note in check.get("notes", [])]
    return lines + [""] if lines else []


# Power of one level
def power_section(level, levels):
    run = level.run
    check = run.check("power")
    need(check["status"] in ("pass", "fail"), "%s: the power check is %s" % (run.level, check["status"]))
    total = run.item("power", "total")["text"]
    power = run.figure("power_mw")
    rows = [["total", "%.2f" % power]]
    for name in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"):
        rows.append([name, "%.2f" % run.figure("%s_power_mw" % name)])

    # Find the hardened levels inside this one
    instances = os.path.join(run.folder, "power", "instances.tsv")
    lines = read_lines(instances, "%s power per instance" % run.level)
    header = lines[0].split("\t")
    need("cell" in header and "total_w" in header and "instance" in header,
         "%s: %s has no instance, cell and total_w columns" % (run.level, instances))
    for line in lines[1:]:
        fields = line.split("\t")
        need(len(fields) == len(header), "%s: unparsed line in %s: %s" % (run.level, instances, line))
        cell = fields[header.index("cell")]
        if cell in levels and cell != run.level:
            level.children.setdefault(cell, []).append((fields[header.index("instance")],
                                                        float(fields[header.index("total_w")])))
    estimate = any("estimate" in note for note in check.get("notes", [])) or bool(level.children)

    level.add(heading("Power", "-"))
    level.add(["Sign-off's power check on the final netlist of run %s: %s." % (run.label, total), ""])
    level.add(table(["share", "mW" + (" (estimate)" if estimate else "")], rows))
    level.add([""])
    for child, members in sorted(level.children.items()):
        counted = ", ".join("%s %.3g W" % (name, watts) for name, watts in sorted(members))
        level.add(["Sign-off's power per instance (power/instances.tsv) gives the %d instances of %s: %s. "
                   "A hardened block's own run is counted in the total only where a note of the run says so."
                   % (len(members), child, counted), ""])
    level.add(notes(check))
    log("%s: power %.2f mW%s" % (run.level, power, " (estimate)" if estimate else ""))
    return power, estimate


# Power of the whole hierarchy
def hierarchy_power(level, powers, runs):
    run = level.run
    own, _ = powers[run.level]
    counted = {}
    for note in run.check("power").get("notes", []):
        match = re.search(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if match:
            counted[match.group(1)] = float(match.group(2))
    rows = []
    total = own
    for child, members in sorted(level.children.items()):
        need(child in powers, "%s holds %s, whose run was not given" % (run.level, child))
        child_power, _ = powers[child]
        count = len(members)

        # Take the children out of a total that already holds them
        if child in counted:
            need(abs(counted[child] - child_power) < 0.01,
                 "%s counts %s at %.2f mW, its run gives %.2f mW" % (run.level, child, counted[child], child_power))
            own -= count * child_power
        else:
            total += count * child_power
        rows.append([child, runs[child].label, "%d" % count, "%.2f" % (count * child_power),
                     "%.2f" % (count * child_power * POWER_SCALE)])
    need(own >= 0, "%s: its own share of the power comes out negative (%.2f mW)" % (run.level, own))
    rows.insert(0, [run.level + " alone", run.label, "1", "%.2f" % own, "%.2f" % (own * POWER_SCALE)])
    rows.append(["all levels", "sum", "", "%.2f" % total, "%.2f" % (total * POWER_SCALE)])
    level.add(heading("Power of the block with its partitions (estimate)", "-"))
    level.add(["This is the sum of the runs named in the table, each level at the workload of its own",
               "run. Where a note of the run of %s says that it counts a hardened block at the power" % run.level,
               "of the block's own run, its total already holds them and its own share is the rest.",
               "It is an estimate, because the hardened blocks' activity comes from their own runs.", ""])
    level.add(table(["level", "run", "instances", "mW at the workload",
                     "mW at %.2f times" % POWER_SCALE], rows))
    level.add([""])
    log("%s: with its partitions %.2f mW, %.2f mW at %.2f times (estimate)"
        % (run.level, total, total * POWER_SCALE, POWER_SCALE))


# IR drop from the IR budget's output
def read_ir_budget(path):
    lines = read_lines(path, "IR budget output")
    budget = {"reports": {}, "shares": {}, "sums": {}, "verdict": None, "path": path}
    for line in lines:
        match = re.match(r"ir: (\S+) from (\S+)$", line)
        if match:
            budget["reports"][match.group(1)] = match.group(2)
            continue
        match = re.match(r"ir: (\S+) (\S+) ([-+0-9.eE]+)% at the workload power \((.*)\)$", line)
        if match:
            budget["shares"][(match.group(1), match.group(2))] = (float(match.group(3)), match.group(4))
            continue
        match = re.match(r"ir: (\S+) (.*) = ([-+0-9.eE]+)% at ([0-9.]+) times the power \(at most ([0-9.]+)%\)$",
                         line)
        if match:
            terms = re.findall(r"([-+0-9.eE]+)% \((\S+)\)", match.group(2))
            need(terms, "%s: unparsed sum '%s'" % (path, line))
            budget["sums"][match.group(1)] = {
                "terms": [(name, float(share)) for share, name in terms],
                "total": float(match.group(3)),
                "scale": float(match.group(4)),
                "limit": float(match.group(5)),
            }
            continue
        match = re.match(r"(PASS|FAIL) IR budget(?:: (.*))?$", line)
        if match:
            budget["verdict"] = (match.group(1), match.group(2) or "")
    need(budget["verdict"], "%s has no PASS or FAIL line of the IR budget" % path)
    need(budget["sums"], "%s has no sum of the levels (%s %s)" % ((path,) + budget["verdict"]))
    for net, entry in budget["sums"].items():
        need(abs(entry["scale"] - POWER_SCALE) < 1e-9 and abs(entry["limit"] - LIMIT_PCT) < 1e-9,
             "%s: %s is summed at %.2f times against %.1f%%, not %.2f times against %.1f%%"
             % (path, net, entry["scale"], entry["limit"], POWER_SCALE, LIMIT_PCT))
    return budget


def ir_section(level, budget, estimate, parent, powers):
    run = level.run
    check = run.check("ir")
    need(check["status"] in ("pass", "fail"), "%s: the ir check is %s" % (run.level, check["status"]))
    nets = sorted(item["name"].split("/", 1)[1] for item in check["items"] if item.get("name", "").startswith("drop/"))
    need(nets, "%s: the ir check of %s measured no net" % (run.level, run.report_path))
    need(run.level in budget["reports"], "%s: the IR budget %s did not read this level" % (run.level, budget["path"]))

    # Compare the budget's figures with this run
    rows = []
    for net in nets:
        text = run.item("ir", "drop/%s" % net)["text"]
        need((run.level, net) in budget["shares"],
             "%s: the IR budget %s has no %s figure of this level" % (run.level, budget["path"], net))
        share, budget_text = budget["shares"][(run.level, net)]
        need(budget_text == text, "%s: the IR budget read '%s' for %s from %s, and this run says '%s'"
             % (run.level, budget_text, net, budget["reports"][run.level], text))
        millivolts = number(r"([-+0-9.eE]+) mV", text, "%s %s" % (run.level, net)).group(1)
        limit = number(r"at most ([-+0-9.eE]+)\)", text, "%s %s" % (run.level, net)).group(1)
        where = number(r" mV at (.*)$", text, "%s %s" % (run.level, net)).group(1)
        rows.append([net, "%.3f" % share, millivolts, limit, "%.3f" % (share * POWER_SCALE), where])

    level.add(heading("Static IR drop" + (" (estimate)" if estimate else ""), "-"))
    source = budget["reports"][run.level]
    same = os.path.realpath(source) == os.path.realpath(run.report_path)
    level.add(["Worst static drop of each rail in run %s, as the IR budget (``scripts/ir_budget.py``) read it"
               % run.label,
               "from %s%s. The drop at %.2f times the power is the workload's figure scaled by %.2f, as the"
               % (source, "" if same else ", whose figures are the same as this run's", POWER_SCALE, POWER_SCALE),
               "budget scales it. The level's own limit applies at the workload power.", ""])
    if estimate:
        level.add(["The figures rest on the power above, which is an estimate.", ""])
    for child, members in sorted(level.children.items()):
        # The power table lists a hardened block at 0 W, and sign-off adds
        # the block's own run's power as macro power, which the IR analysis
        # draws at the block's pins
        counted = max(1e3 * sum(watts for _, watts in members), run.figure("macro_power_mw"))
        expected = len(members) * powers[child][0]
        level.add(["This run counts the %d instances of %s at %.2f mW together, and their own run gives"
                   % (len(members), child, counted),
                   "%.2f mW for each, %.2f mW for all." % (powers[child][0], expected)])
        if counted < 0.99 * expected:
            level.add(["Their current through this level's grid is therefore %s this drop." % (
                "left out of" if counted < 0.01 * expected else "only partly in")])
            level.miss("ir: the drop of this level carries %.2f of the %.2f mW of its %s instances"
                       % (counted, expected, child))
        level.add([""])
    if parent:
        level.add(["The drops of the levels together are given in the report of %s." % parent, ""])
    level.add(table(["rail", "% at the workload", "mV", "limit (%)", "%% at %.2f times" % POWER_SCALE, "worst at"],
                    rows))
    level.add([""])
    level.add(notes(check))
    if check["status"] != "pass":
        level.miss("ir: the level's own limit (sign-off %s)" % check["status"])
    log("%s: IR %s" % (run.level, ", ".join("%s %s%%" % (row[0], row[1]) for row in rows)))


def ir_sum_section(level, budget, runs, estimate):
    rows = []
    for net, entry in sorted(budget["sums"].items()):
        terms = ["%.3f%% %s (%s)" % (share, name, runs[name].label if name in runs else "run not given")
                 for name, share in entry["terms"]]
        rows.append([net, " + ".join(terms), "%.3f" % entry["total"], "%.1f" % entry["limit"]])
    verdict, reason = budget["verdict"]
    level.add(heading("IR drop of the levels together" + (" (estimate)" if estimate else ""), "-"))
    level.add(["The drops of the levels add. The IR budget sums them at the workload power and scales the",
               "sum by %.2f (output %s). Its verdict: %s%s." % (POWER_SCALE, budget["path"], verdict,
                                                                  ", " + reason if reason else ""), ""])
    if estimate:
        level.add(["The sum takes the estimates above, so it is an estimate too.", ""])
    level.add(table(["rail", "levels at the workload", "%% at %.2f times" % POWER_SCALE, "limit (%)"], rows))
    level.add([""])
    if verdict != "PASS":
        level.miss("IR budget: %s" % reason)
    log("%s: IR of the levels together %s" % (level.run.level, verdict))


# Bench on RTL and gate-level runs
def bench_section(level, levels):
    run = level.run
    bench = run.check("bench")
    gatesim = run.check("gatesim")
    names = [item["name"].split("=", 1)[1] for item in bench["items"] if item.get("name", "").startswith("run/test=")]
    need(names, "%s: the bench check of %s has no run" % (run.level, run.report_path))
    rows = []
    for name in names:
        rtl = run.item("bench", "run/test=%s" % name)["status"]
        synth = run.item("gatesim", "synth/test=%s" % name)
        final = run.item("gatesim", "final/test=%s" % name)
        rows.append([name, rtl, synth["status"], final["status"]])
        for where, status in (("RTL", rtl), ("synthesized netlist", synth["status"]),
                              ("final netlist", final["status"])):
            if status != "pass":
                level.miss("bench run %s on the %s: %s" % (name, where, status))
    starts = sorted({run.item("gatesim", "final/test=%s" % name)["text"] for name in names})
    cycles = run.figure("bench_segment_cycles")

    # Find which levels ran as their final netlist
    flat = os.path.join(run.folder, "gatesim", "final", "flat.sv")
    need(os.path.isfile(flat), "%s: no final netlist of the gate-level runs (%s)" % (run.level, flat))
    modules = set(re.findall(r"^\s*module\s+(\w+)", open(flat).read(), re.M))
    need(run.level in modules, "%s: %s does not define %s" % (run.level, flat, run.level))
    as_rtl = sorted(name for name in levels if name not in modules)

    level.add(heading("Testbench on RTL and netlists", "-"))
    level.add(["Sign-off's bench and gatesim checks of run %s. The bench check runs each testbench run on the" % run.label,
               "RTL, and gatesim runs it on the synthesized netlist and on the final netlist of the layout, each from",
               "several start states (the check says: %s). The sustained workload gave %s cycles per"
               % ("; ".join(starts), "{:,.0f}".format(cycles)),
               "segment.", ""])
    if as_rtl:
        level.add(["In the gate-level runs of this level, %s ran as the final netlist and %s as RTL." % (
            run.level, ", ".join(as_rtl)), ""])
    level.add(table(["run", "RTL", "synthesized", "final"], rows))
    level.add([""])
    level.add(notes(bench) + notes(gatesim))
    log("%s: %d bench runs, RTL %s, final netlist %s"
        % (run.level, len(names), "pass" if all(row[1] == "pass" for row in rows) else "FAIL",
           "pass" if all(row[3] == "pass" for row in rows) else "FAIL"))
    return names


def bench_logs(run, name, where):
    if where == "RTL":
        paths = [os.path.join(run.folder, "bench", "run.test=%s.log" % name)]
    else:
        paths = sorted(glob.glob(os.path.join(run.folder, "gatesim", "final", "run.test=%s.*.log" % name)))
    need(paths and all(os.path.isfile(path) for path in paths),
         "%s: no %s log of bench run %s under %s" % (run.level, where, name, run.folder))
    result = []
    for path in paths:
        lines = read_lines(path, "bench log")
        verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
        need(len(verdicts) == 1, "%s: %s has %d bench verdicts" % (run.level, path, len(verdicts)))
        result.append((path, lines, verdicts[0]))
    return result


def macro_count(run, runs):
    """Kit macros in the final netlist of a level, counting through hardened levels."""
    masters = [item["name"].split("/", 1)[1] for item in run.check("macros")["items"]
               if item.get("name", "").startswith("supply/")]
    need(masters, "%s: the macros check of %s names no macro" % (run.level, run.report_path))
    netlist = os.path.join(run.folder, "layout", "final.v")
    text = open(netlist).read() if os.path.isfile(netlist) else None
    need(text, "%s: no final netlist (%s)" % (run.level, netlist))
    count = 0
    for master in masters:
        instances = len(re.findall(r"^\s*%s\s+\S+" % re.escape(master), text, re.M))
        need(instances, "%s: %s names %s, which %s does not hold" % (run.level, run.report_path, master, netlist))
        if master in runs:
            count += instances * macro_count(runs[master], runs)
        else:
            count += instances
    return count


# BIST and TAP
def bist_section(level, names, runs):
    run = level.run
    # A run is named by its test and any plusargs (tap,revision=1.3)
    found = {}
    for name in ("bist", "tap"):
        given = [entry for entry in names if entry == name or entry.startswith(name + ",")]
        need(given, "%s: the bench of run %s has no %s run" % (run.level, run.label, name))
        need(len(given) == 1, "%s: the bench of run %s has %d %s runs" % (run.level, run.label, len(given), name))
        found[name] = given[0]
    macros = macro_count(run, runs)

    rows = []
    excerpt = None
    for where in ("RTL", "final netlist"):
        for path, lines, verdict in bench_logs(run, found["bist"], where):
            finished = [re.search(r"BIST finished after about (\d+) cycles", line) for line in lines]
            finished = [match.group(1) for match in finished if match]
            need(finished, "%s: %s has no finished BIST run" % (run.level, path))
            rows.append(["bist", where, os.path.basename(path), verdict,
                         "BIST finished after about %s cycles" % ", ".join(finished)])
            if excerpt is None:
                excerpt = [line for line in lines if re.search(r"BIST|March|trst_n|segments complete", line)]
        for path, lines, verdict in bench_logs(run, found["tap"], where):
            codes = sorted({match.group(1).lower() for match in
                            (re.search(r"IDCODE ([0-9a-fA-F]{8})\b", line) for line in lines) if match})
            need(codes, "%s: %s read no IDCODE" % (run.level, path))
            rows.append(["tap", where, os.path.basename(path), verdict, "IDCODE %s" % ", ".join(codes)])
    for row in rows:
        if row[3] != "BENCH PASS":
            level.miss("%s run on the %s (%s): %s" % (row[0], row[1], row[2], row[3]))

    level.add(heading("Memory BIST and TAP", "-"))
    need(excerpt, "%s: the bist run on the RTL printed no BIST line" % run.level)
    level.add(["The final netlist of run %s holds %d kit SRAM macros%s. In this run the bench runs bist"
               % (run.label, macros, " (counted through the final netlists of its partitions)"
                  if level.children else ""),
               "and tap start the March test through the TAP and read IDCODE, on the RTL and on the final",
               "netlist from each start state:", ""])
    level.add(table(["run", "netlist", "log", "verdict", "figure"], rows))
    level.add(["", "Lines of the bist run on the RTL:", "", "::", ""])
    level.add(["  " + line for line in excerpt])
    level.add(["", "The bench reads ``BIST_FAIL`` and the TAP's BIST_STATUS after the test and fails on any",
               "flag. A March test that finds a fault has not been simulated on a final netlist, so these",
               "runs show that no macro reports a fault, not that every flag can be raised.", ""])
    log("%s: BIST and TAP over %d macros, %d logs read" % (run.level, macros, len(rows)))


# Scan shift through every chain
def scan_section(level, path):
    run = level.run
    lines = read_lines(path, "scan shift output of %s" % run.level)
    reading = [re.match(r"scan: reading (.*)$", line) for line in lines]
    reading = [match.group(1) for match in reading if match]
    need(reading, "%s: %s names no netlist" % (run.level, path))
    chains = []
    for line in lines:
        match = re.match(r"scan: scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops \((\d+) falling-edge\), "
                         r"(\d+) lockup latches, latency (\d+) cycles$", line)
        if match:
            chains.append(tuple(int(value) for value in match.groups()))
    need(chains, "%s: %s traced no chain" % (run.level, path))
    summary = [re.match(r"scan: (\d+) chains hold (\d+) of (\d+) scan flops, longest (\d+)$", line) for line in lines]
    summary = [match for match in summary if match]
    need(summary, "%s: %s has no chain summary" % (run.level, path))
    count, held, flops, longest = (int(value) for value in summary[-1].groups())
    need(count == len(chains), "%s: %s sums %d chains and lists %d" % (run.level, path, count, len(chains)))
    shifted = [re.match(r"scan: (\d+) mismatches in (\d+) cycles$", line) for line in lines]
    shifted = [match for match in shifted if match]
    need(shifted, "%s: %s has no shift result" % (run.level, path))
    verdicts = [line for line in lines if re.match(r"(PASS|FAIL) scan shift", line)]
    need(len(verdicts) == 1, "%s: %s has %d scan shift verdicts" % (run.level, path, len(verdicts)))
    lengths = [chain[2] for chain in chains]
    latches = sum(chain[4] for chain in chains)

    level.add(heading("Scan shift", "-"))
    netlists = [name.strip() for name in reading[-1].split(",")]
    match, tied = run.match_file(netlists[0])
    level.add(["The project's scan shift check (``scripts/scan_shift.py``, output %s) traced and" % path,
               "shifted every chain of %s. %s" % (netlists[0], match), ""])
    if not tied:
        level.miss("scan shift: %s" % match.rstrip("."))
    level.add(table(["figure", "value"], [
        ["chains", "%d" % count],
        ["scan flops on the chains", "%d of %d" % (held, flops)],
        ["flops per chain", "%d to %d" % (min(lengths), max(lengths))],
        ["lockup latches", "%d" % latches],
        ["shift cycles", "%s, %s mismatches" % (shifted[-1].group(2), shifted[-1].group(1))],
        ["verdict", verdicts[0]],
    ]))
    level.add([""])
    if not verdicts[0].startswith("PASS"):
        level.miss("scan shift: %s" % verdicts[0])
    log("%s: scan %d chains of %d to %d flops, %s" % (run.level, count, min(lengths), max(lengths),
                                                    verdicts[0].split(":")[0]))


# Reset from an unknown state
def xprop_section(level, path):
    run = level.run
    lines = read_lines(path, "reset check output of %s" % run.level)
    reading = [re.match(r"xprop: reading (.*)$", line) for line in lines]
    reading = [match.group(1) for match in reading if match]
    need(reading, "%s: %s names no netlist" % (run.level, path))
    clocks = [match.groups() for match in (re.match(r"xprop: (\S+) reset for (\d+) cycles, run for (\d+) cycles",
                                                    line) for line in lines) if match]
    need(clocks, "%s: %s gives no reset length" % (run.level, path))
    start = [match.groups() for match in (re.match(r"xprop: (\d+) of (\d+) control outputs unknown at the start",
                                                   line) for line in lines) if match]
    need(start, "%s: %s does not say how many outputs start unknown" % (run.level, path))
    unknown = [match.groups() for match in (re.match(r"xprop: (\d+) unknown samples up to ([0-9.]+) ns", line)
                                            for line in lines) if match]
    need(unknown, "%s: %s counts no unknown samples" % (run.level, path))
    ends = [match.groups() for match in (re.match(r"xprop: (\S+) = (\S+) at the end$", line) for line in lines)
            if match]
    need(ends, "%s: %s gives no output at the end" % (run.level, path))
    verdicts = [line for line in lines if re.match(r"(PASS|FAIL) reset X check", line)]
    need(len(verdicts) == 1, "%s: %s has %d reset check verdicts" % (run.level, path, len(verdicts)))

    level.add(heading("Four-state reset check", "-"))
    netlists = [name.strip() for name in reading[-1].split(",")]
    match, tied = run.match_file(netlists[0])
    if not tied:
        level.miss("reset check: %s" % match.rstrip("."))
    level.add(["The project's reset check (``scripts/xprop_reset.py``, output %s) simulated %s" % (
               path, netlists[0]),
               "in four states. %s %s of %s control outputs were unknown at the start," % (
                   match, start[-1][0], start[-1][1]),
               "and %s samples were unknown after the reset up to %s ns. Each clock's reset and run after" % (
                   unknown[-1][0], unknown[-1][1]),
               "the release: %s." % ", ".join("%s %s cycles, then %s cycles" % clock for clock in clocks), ""])
    level.add(table(["output", "value at the end"], [list(end) for end in ends]))
    level.add(["", "Verdict: %s" % verdicts[0], ""])
    if not verdicts[0].startswith("PASS"):
        level.miss("reset check: %s" % verdicts[0])
    log("%s: reset check %s" % (run.level, verdicts[0].split(":")[0]))


# DRC, LVS and the levels check
def verdict_rows(run, names):
    rows = []
    for name in names:
        check = run.check(name)
        failing = [item for item in check["items"] if item["status"] not in ("pass",)]
        detail = "; ".join("Item %s (%s): %s" % (item["name"], item["status"], item["text"]) for item in failing)
        if not failing:
            compared = [item["text"] for item in check["items"] if item.get("name", "").startswith("top/")]
            count = len(check["items"])
            detail = compared[0][:1].upper() + compared[0][1:] if compared else \
                ("Its one item passed" if count == 1 else "All %d items passed" % count)
        rows.append((name, check["status"], detail, check.get("notes", []), [item["name"] for item in failing]))
    return rows


def physical_section(level, stand_in, beside, pending):
    run = level.run
    names = ["drc", "lvs"] + (["levels"] if run.check("levels")["status"] != "n/a" else [])
    level.add(heading("DRC and LVS", "-"))
    level.add(["Verdicts of run %s (sign-off's verdict: %s). DRC found %s markers."
               % (run.label, run.report.get("verdict"), "{:,.0f}".format(run.figure("drc_violations"))), ""])
    for name, status, detail, notes, failing in verdict_rows(run, names):
        level.add(["- ``%s``: %s. %s." % (name, status, detail.rstrip("."))])
        for note in notes:
            level.add(["  Note of the run: %s." % note.rstrip(".")])
        if status not in ("pass", "n/a"):
            reason = pending_reason(pending, run.level, name, failing)
            level.miss("%s: %s in run %s%s" % (name, status, run.label,
                                                " (open item: %s)" % reason if reason else ""))
    level.add([""])

    # Stand-in for a DRC rule that the run failed
    if stand_in:
        lines = read_lines(stand_in, "DRC stand-in output")
        verdicts = [line for line in lines if re.match(r"(PASS|FAIL) drc-macros", line)]
        need(len(verdicts) == 1, "%s: %s has %d verdicts" % (run.level, stand_in, len(verdicts)))
        figures = [line for line in lines if line.startswith("drc-macros: ")]
        need(figures, "%s: %s has no figures" % (run.level, stand_in))
        level.add(["The project's check of the DRC markers against the kit's macro outlines",
                   "(``scripts/check_drc_macros.py``, output %s) read the same DRC report:" % stand_in, "", "::", ""])
        level.add(["  " + line for line in figures + verdicts])
        level.add([""])
        log("%s: DRC stand-in %s" % (run.level, verdicts[0].split(":")[0]))

    # Runs beside the whole run
    for folder in beside:
        other = Run(run.level, folder, os.path.basename(folder.rstrip("/")), run.root)
        judged = [name for name in ("drc", "lvs", "levels") if name in other.report["checks"]]
        need(judged, "%s: %s judged none of drc, lvs and levels" % (run.level, other.report_path))
        level.add(["Run %s beside it (``--only``, verdict %s) judged %s:"
                   % (other.label, other.report.get("verdict"), ", ".join(judged)), ""])
        for name, status, detail, notes, _ in verdict_rows(other, judged):
            level.add(["- ``%s``: %s. %s." % (name, status, detail.rstrip("."))])
            for note in notes:
                level.add(["  Note of the run: %s." % note.rstrip(".")])
        level.add([""])
        rows = []
        for path, digest in sorted(other.layouts().items()):
            disk = os.path.join(run.root, path)
            state = "missing" if not os.path.isfile(disk) else ("same" if sha256(disk) == digest else "changed")
            whole = run.inputs.get(path)
            rows.append([path, digest[:16], state, "not named" if whole is None else
                         ("same" if whole == digest else "differs")])
        if rows:
            level.add(table(["layout file of the run beside", "sha256", "file on disk now", "in run %s" % run.label],
                            rows))
            level.add([""])
        log("%s: run %s beside, %s" % (run.level, other.label,
                                       ", ".join("%s %s" % (name, other.check(name)["status"]) for name in judged)))


# Density of the merged, filled GDS
def density_section(level):
    run = level.run
    path = os.path.join(run.folder, "drc", "density.log")
    lines = read_lines(path, "density deck output of %s" % run.level)
    rows = []
    for line in lines:
        match = re.search(r":\s*(\w+)\s+Density %\s*=\s*([0-9.]+)%\s*\[(.*)\]", line)
        if not match:
            continue
        bounds = dict(re.findall(r"(Min|Max)\s*=\s*([0-9.]+)%", match.group(3)))
        need(bounds, "%s: unparsed bounds in %s: %s" % (run.level, path, line))
        value = float(match.group(2))
        low = float(bounds["Min"]) if "Min" in bounds else None
        high = float(bounds["Max"]) if "Max" in bounds else None
        met = (low is None or value >= low) and (high is None or value <= high)
        rows.append([match.group(1), "%.2f" % value, "-" if low is None else "%.2f" % low,
                     "-" if high is None else "%.2f" % high, "met" if met else "MISSED"])
        if not met:
            level.miss("density of %s: %.2f%%" % (match.group(1), value))
    need(rows, "%s: %s holds no density figure" % (run.level, path))
    level.add(heading("Density", "-"))
    level.add(["The kit's density deck in the DRC of run %s, on the merged, filled GDS that sign-off" % run.label,
               "checked (output %s):" % path, ""])
    level.add(table(["layer", "density (%)", "minimum (%)", "maximum (%)", "result"], rows))
    level.add([""])
    log("%s: density of %d layers, %d missed" % (run.level, len(rows), sum(row[4] != "met" for row in rows)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FOLDER",
                        help="output folder of a level's whole sign-off run, partition before top")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=LABEL",
                        help="name of that run in the run records, such as part-3")
    parser.add_argument("--config", action="append", metavar="NAME=CONFIG",
                        help="sign-off configuration whose report a level's folder holds, where it is not "
                             "the level's own name (ctp_top_eco for the patched top)")
    parser.add_argument("--ir-budget", required=True, metavar="LOG", help="output of the IR budget")
    parser.add_argument("--scan", action="append", required=True, metavar="NAME=LOG",
                        help="output of the scan shift check of a level")
    parser.add_argument("--xprop", action="append", required=True, metavar="NAME=LOG",
                        help="output of the reset check of a level")
    parser.add_argument("--drc-stand-in", action="append", metavar="NAME=LOG",
                        help="output of the check that stands in for a DRC rule of a level")
    parser.add_argument("--beside", action="append", metavar="NAME=FOLDER",
                        help="an --only run of a level on the same layout, for drc, lvs and levels")
    parser.add_argument("--pending", help="list of open sign-off items, to name the row that covers a failure")
    parser.add_argument("--root", default=".", help="project root that the reports' paths start from")
    parser.add_argument("--out", required=True, help="folder for the reports")
    args = parser.parse_args()

    try:
        folders = pairs(args.level, "--level")
        labels = pairs(args.run, "--run")
        scans = pairs(args.scan, "--scan")
        xprops = pairs(args.xprop, "--xprop")
        stand_ins = pairs(args.drc_stand_in, "--drc-stand-in")
        configs = pairs(args.config, "--config")
        beside = {}
        for entry in args.beside or []:
            name, _, folder = entry.partition("=")
            need(name and folder, "--beside takes NAME=FOLDER, not '%s'" % entry)
            beside.setdefault(name, []).append(folder)
        for option, given in (("--run", labels), ("--scan", scans), ("--xprop", xprops)):
            need(set(given) == set(folders), "%s names %s, and --level names %s"
                 % (option, ", ".join(sorted(given)), ", ".join(sorted(folders))))
        for option, given in (("--drc-stand-in", stand_ins), ("--beside", beside), ("--config", configs)):
            need(set(given) <= set(folders), "%s names a level that --level does not" % option)

        # Read every run
        runs = {}
        for name, folder in folders.items():
            log("reading %s of run %s from %s" % (name, labels[name], folder))
            runs[name] = Run(name, folder, labels[name], args.root, configs.get(name))
        budget = read_ir_budget(args.ir_budget)
        pending = read_pending(args.pending)
        log("IR budget %s from %s" % (budget["verdict"][0], args.ir_budget))

        # Write each section
        levels = {name: Level(run) for name, run in runs.items()}
        powers = {}
        for name, level in levels.items():
            run = level.run
            layouts = run.layouts()
            level.add(heading("%s hand-off report (run %s)" % (name, run.label), "="))
            level.add(["Written by ``scripts/handoff_report.py`` from the whole sign-off run %s (%s, sign-off %s,"
                       % (run.label, run.report_path, run.report.get("version")),
                       "configuration %s, verdict %s) and the project's own checks named in each section."
                       % (run.config, run.report.get("verdict")),
                       "Layout files that the run names: %s." % (
                           ", ".join("%s (sha256 %s)" % (path, digest[:16]) for path, digest in sorted(layouts.items()))
                           if layouts else "none, so the netlists of the project checks cannot be tied to it by hash"),
                       ""])
            powers[name] = power_section(level, folders)
        for name, level in levels.items():
            if level.children:
                hierarchy_power(level, powers, runs)
            parents = [other for other, holder in levels.items() if name in holder.children]
            ir_section(level, budget, powers[name][1] or any(powers[child][1] for child in level.children
                                                             if child in powers), parents[0] if parents else None,
                       powers)
            if level.children or len(levels) == 1:
                ir_sum_section(level, budget, runs, any(estimate for _, estimate in powers.values())
                               or bool(level.children))
            names = bench_section(level, levels)
            bist_section(level, names, runs)
            scan_section(level, scans[name])
            xprop_section(level, xprops[name])
            physical_section(level, stand_ins.get(name), beside.get(name, []), pending)
            density_section(level)
        budget_levels = {term for entry in budget["sums"].values() for term, _ in entry["terms"]}
        need(budget_levels == set(levels), "the IR budget sums %s, and --level names %s"
             % (", ".join(sorted(budget_levels)), ", ".join(sorted(levels))))
        need(any(level.children for level in levels.values()) or len(levels) == 1,
             "no level holds another, so the IR sum has no level to go to")

        # Write the reports
        os.makedirs(args.out, exist_ok=True)
        for name, level in levels.items():
            level.add(heading("Not met in this run", "-"))
            level.add(["- %s" % text for text in level.missed] if level.missed else ["Nothing."])
            path = os.path.join(args.out, "%s.rst" % name)
            with open(path, "w") as handle:
                handle.write("\n".join(level.lines).rstrip() + "\n")
            log("%s: %s written, %d items not met" % (name, path, len(level.missed)))
            for text in level.missed:
                log("%s: not met: %s" % (name, text))
    except (ReportError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print("FAIL hand-off report: %s" % error)
        return 1
    print("hand-off report: %d levels written to %s, %d items not met"
          % (len(levels), args.out, sum(len(level.missed) for level in levels.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
