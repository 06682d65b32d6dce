#!/usr/bin/env python3
"""Four-state reset simulation of a synthesized netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

from scan_shift import Flat, NetlistError, read_cell_ports, read_netlists

REPEATERS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")
START_CYCLES = 2

# Resets are asserted before the first rising edge of the fastest clock, so
# every register is still unknown when the bench first looks at the outputs.
ASSERT_NS = 2.0


def clock_periods(values):
    periods = {}
    for value in values:
        name, period = value.split("=")
        periods[name] = float(period)
    return periods


def write_bench(path, flat, top, args):
    periods = clock_periods(args.clock)
    slowest = max(periods.values())
    if ASSERT_NS >= min(periods.values()) / 2:
        raise NetlistError("the resets would be asserted after the first clock edge")
    reset_ns = args.reset_cycles * slowest
    end_ns = reset_ns + args.after_cycles * slowest
    controls = []
    for item in args.control:
        name, clock = item.split("=")
        if clock not in periods:
            raise NetlistError("control output %s names unknown clock %s" % (name, clock))
        bits = flat.top.bits(name)
        if name not in flat.top.directions or flat.top.directions[name] != "output":
            raise NetlistError("%s is not an output of %s" % (name, top))
        controls.append((name, bits, clock))

    lines = ["// Reset bench of %s, written by scripts/xprop_reset.py" % top,
             "`timescale 1ns/1ps",
             "module xprop_reset_tb;", ""]
    lines.append("  logic reset_n = 1'b1;")
    for clock, period in periods.items():
        lines.append("  logic %s_tb = 1'b0;" % clock)
        lines.append("  always #%.4f %s_tb = ~%s_tb;" % (period / 2, clock, clock))
    lines.append("  int unknown_cycles = 0;")
    lines.append("")
    connections = []
    for port in flat.top.ports:
        width = "[%d:%d] " % flat.top.ranges[port] if port in flat.top.ranges else ""
        lines.append("  wire %s%s;" % (width, port))
        connections.append("    .%s(%s)" % (port, port))
        if flat.top.directions[port] != "input":
            continue
        if port in periods:
            value = "%s_tb" % port
        elif port in args.reset:
            value = "reset_n"
        elif port in args.high:
            value = "'1"
        else:
            value = "'0"
        lines.append("  assign %s = %s;" % (port, value))
    lines.append("")
    lines.append("  %s dut (" % top)
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # Watch each control output on its own clock
    for name, bits, clock in controls:
        start = START_CYCLES * periods[clock]
        lines.append("  initial begin")
        lines.append("    #%.4f;" % (start - periods[clock] / 4))
        lines.append("    forever begin")
        lines.append("      if ($isunknown(%s)) begin" % name)
        lines.append("        if (unknown_cycles < 20)")
        lines.append('          $display("xprop: %s is %%b at %%0.1f ns", %s, $realtime);' % (name, name))
        lines.append("        unknown_cycles++;")
        lines.append("      end")
        lines.append("      #%.4f;" % periods[clock])
        lines.append("    end")
        lines.append("  end")
        lines.append("")

    # Apply the resets
    lines.append("  initial begin")
    unknown = " + ".join("int'($isunknown(%s))" % name for name, bits, clock in controls)
    lines.append("    #%.4f;" % (ASSERT_NS / 2))
    lines.append('    $display("xprop: %%0d of %d control outputs unknown at the start", %s);'
                 % (len(controls), unknown))
    lines.append("    #%.4f reset_n = 1'b0;" % (ASSERT_NS / 2))
    lines.append('    $display("xprop: resets %s low from %.1f ns for %.1f ns, checks from %d cycles of each output\'s clock");'
                 % (", ".join(args.reset), ASSERT_NS, reset_ns, START_CYCLES))
    lines.append("    #%.4f reset_n = 1'b1;" % reset_ns)
    lines.append('    $display("xprop: resets released at %0.1f ns, %0d unknown samples so far", $realtime, unknown_cycles);')
    lines.append("    #%.4f;" % (end_ns - reset_ns - ASSERT_NS))
    lines.append('    $display("xprop: %0d unknown samples up to %0.1f ns", unknown_cycles, $realtime);')
    for name, bits, clock in controls:
        lines.append('    $display("xprop: %s = %%b at the end", %s);' % (name, name))
    lines.append("    if (unknown_cycles == 0)")
    lines.append('      $display("XPROP RESET PASS");')
    lines.append("    else")
    lines.append('      $display("XPROP RESET FAIL");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")
    return reset_ns, end_ns, periods


def plant_cut_reset(flat, netlist, target, path):
    """Copy a netlist with the reset pin of one flop tied to 1.

    The flop is named by its register (synthesis appends a $ suffix), or
    found behind an output port through repeaters.
    """
    named = [index for index, (cell, name, pins) in enumerate(flat.instances)
             if name == target or name.startswith(target + "$")]
    if len(named) > 1:
        raise NetlistError("%s names %d flops" % (target, len(named)))
    if named:
        cell, name, pins = flat.instances[named[0]]
        if "RESET_B" not in pins:
            raise NetlistError("%s (%s) has no reset pin" % (name, cell))
    else:
        net = flat.outputs.get(target)
        if net is None:
            raise NetlistError("%s is neither a flop nor a scalar output" % target)
        while True:
            if net not in flat.drivers:
                raise NetlistError("%s has no driver" % net)
            index, pin = flat.drivers[net]
            cell, name, pins = flat.instances[index]
            if cell.startswith(REPEATERS):
                net = pins["A"]
                continue
            if "RESET_B" not in pins:
                raise NetlistError("%s is driven by %s (%s), which has no reset pin" % (target, name, cell))
            break
    text = open(netlist).read()
    escaped = ("\\" + name + " ") if re.search(r"[^A-Za-z0-9_]", name) else name
    start = text.find(" " + escaped + " (")
    if start < 0:
        start = text.find(" " + escaped + "(")
    if start < 0:
        raise NetlistError("instance %s not found in %s" % (name, netlist))
    end = text.find(";", start)
    statement = re.sub(r"\.RESET_B\s*\([^)]*\)", ".RESET_B(1'b1)", text[start:end], count=1)
    open(path, "w").write(text[:start] + statement + text[end:])
    print("xprop: %s written with the reset of %s (%s) tied to 1" % (path, name, cell))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, top first")
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--clock", action="append", default=[], help="NAME=PERIOD_NS")
    parser.add_argument("--reset", action="append", default=[], help="active-low reset inputs")
    parser.add_argument("--high", action="append", default=[], help="inputs held at 1")
    parser.add_argument("--control", action="append", default=[], help="OUTPUT=CLOCK, checked for X")
    parser.add_argument("--reset-cycles", type=int, default=8, help="of the slowest clock")
    parser.add_argument("--after-cycles", type=int, default=16, help="of the slowest clock")
    parser.add_argument("--simulate", help="simulator command with {top} and {files}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--plant-cut-reset", metavar="FLOP_OR_OUTPUT",
                        help="write a copy of the first netlist with the reset of one flop tied to 1, and stop")
    args = parser.parse_args()

    try:
        os.makedirs(args.out, exist_ok=True)
        for path in args.netlist + args.model:
            if not os.path.isfile(path):
                raise NetlistError("missing file %s" % path)

        # Read the netlists
        started = time.time()
        print("xprop: reading %s" % ", ".join(args.netlist), flush=True)
        flat = Flat(read_netlists(args.netlist), read_cell_ports(args.model), args.top)
        print("xprop: %d leaf cells in %s, read in %.0f s" % (len(flat.instances), args.top, time.time() - started),
              flush=True)
        if args.plant_cut_reset:
            plant_cut_reset(flat, args.netlist[0], args.plant_cut_reset,
                            os.path.join(args.out, "netlist_cut_reset.v"))
            return 0
        if not args.control or not args.clock or not args.reset or not args.simulate:
            raise NetlistError("--control, --clock, --reset and --simulate are needed")

        # Write the bench and the file list
        bench = os.path.join(args.out, "xprop_reset_tb.sv")
        reset_ns, end_ns, periods = write_bench(bench, flat, args.top, args)
        files = os.path.join(args.out, "files.f")
        with open(files, "w") as handle:
            for path in args.model + args.netlist + [bench]:
                handle.write(os.path.abspath(path) + "\n")
        for clock, period in periods.items():
            print("xprop: %s reset for %d cycles, run for %d cycles after release, checked from cycle %d"
                  % (clock, round(reset_ns / period), round((end_ns - reset_ns) / period), START_CYCLES))

        # Simulate
        log = os.path.join(args.out, "simulation.log")
        command = args.simulate.format(top="xprop_reset_tb", files=files)
        print("xprop: simulating %.0f ns, log in %s" % (end_ns, log), flush=True)
        started = time.time()
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        print("xprop: simulator finished in %.0f s with exit code %d" % (time.time() - started, result.returncode))
        lines = open(log).read().splitlines()
        for line in lines:
            if line.startswith("xprop:"):
                print(line)
        if result.returncode != 0:
            raise NetlistError("the simulator exited with %d" % result.returncode)
        if "XPROP RESET PASS" not in lines:
            raise NetlistError("a control output was unknown after reset")
    except subprocess.TimeoutExpired:
        print("FAIL reset X check: the simulation ran past %d s" % args.timeout)
        return 1
    except (NetlistError, OSError, ValueError) as error:
        print("FAIL reset X check: %s" % error)
        return 1
    except Exception as error:
        print("FAIL reset X check: the check stopped on %s: %s" % (type(error).__name__, error))
        return 1
    print("PASS reset X check: no control output of %s unknown after reset" % args.top)
    return 0


if __name__ == "__main__":
    sys.exit(main())
