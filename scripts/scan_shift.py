#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
REPEATERS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")
SCAN_FLOPS = ("sg13g2_sdfrbpq_", "sg13g2_sdfrbp_")
LOCKUP_LATCHES = ("sg13g2_dllrq_",)
CLOCK_GATES = ("sg13g2_slgcp_", "sg13g2_lgcp_")
SHIFT_PERIOD_NS = 40.0


class NetlistError(Exception):
    pass


# Structural Verilog

def tokenize(text):
    text = COMMENT.sub(" ", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        value = format(int(digits), "b") if digits.isdigit() else "x"
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += "x" * step
            else:
                value += format(int(digit, 16), "0%db" % step)
    value = value.rjust(width, "0" if value[:1] != "x" else "x")[-width:]
    return ["1'b" + bit for bit in value]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        for port in self.ports:
            for bit in self.bits(port):
                yield bit, self.directions[port]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError("%s: expected %s, found %s near token %d"
                               % (self.path, expected, token, self.position))
        self.position += 1
        return token

    def skip_to(self, stop):
        while self.take() != stop:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        self.take()
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return ["%s[%d]" % (token, index) for index in range(first, second + step, step)]
            self.take("]")
            return ["%s[%d]" % (token, first)]
        return module.bits(token)

    def declaration(self, module, kind):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                module.directions[name] = kind
                if name not in module.ports:
                    module.ports.append(name)
            if self.peek() == ",":
                self.take()
                if self.peek() in ("input", "output", "inout"):
                    return
                continue
            return

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.peek()
                if token in ("input", "output", "inout"):
                    self.take()
                    self.declaration(module, token)
                else:
                    module.ports.append(self.take())
                    if self.peek() == ",":
                        self.take()
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout"):
                self.declaration(module, token)
                self.take(";")
            elif token in ("wire", "supply0", "supply1", "tri"):
                self.declaration(module, "wire")
                self.take(";")
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif token in ("parameter", "localparam", "specify", "initial", "always"):
                raise NetlistError("%s: %s in module %s is not a netlist" % (self.path, token, module.name))
            else:
                cell = token
                if self.peek() == "#":
                    self.take()
                    self.take("(")
                    depth = 1
                    while depth:
                        depth += {"(": 1, ")": -1}.get(self.take(), 0)
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        parser = Parser(tokenize(open(path).read()), path)
        while parser.peek() is not None:
            if parser.peek() != "module":
                raise NetlistError("%s: unexpected %s outside a module" % (path, parser.peek()))
            module = parser.module()
            modules[module.name] = module
    return modules


def read_cell_ports(paths):
    """Port directions and widths of cell and macro models, from their declarations."""
    cells = {}
    for path in paths:
        text = COMMENT.sub(" ", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            ports = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;()]*?)(?=[;)]|\binput\b|\boutput\b|\binout\b)", body):
                direction, _, msb, lsb, names = declaration.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                for port in re.findall(r"[A-Za-z_]\w*", names):
                    ports[port] = (direction, width, int(msb) if msb else None, int(lsb) if lsb else None)
            cells[name] = ports
    return cells


# Flat view

class Flat:
    """Leaf instances of a hierarchy with every net resolved through ports and assigns."""

    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.parent = {}
        self.instances = []
        if top not in modules:
            raise NetlistError("top module %s is not in the netlists" % top)
        self.top = modules[top]
        self.walk(self.top, "", {})
        self.drivers = {}
        self.loads = {}
        for index, (cell, name, pins) in enumerate(self.instances):
            ports = cells.get(cell)
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                if ports[pin.split("[")[0]][0] == "output":
                    if net in self.drivers:
                        raise NetlistError("net %s has two drivers" % net)
                    self.drivers[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        self.inputs = {}
        self.outputs = {}
        for bit, direction in self.top.port_bits():
            net = self.find(bit)
            (self.inputs if direction == "input" else self.outputs)[bit] = net
        self.input_of_net = {net: bit for bit, net in self.inputs.items()}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def walk(self, module, prefix, bound):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return bound.get(bit, prefix + bit)

        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError("assign of %d bits to %d in %s" % (len(right), len(left), module.name))
            for target, source in zip(left, right):
                self.join(net(target), net(source))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                child_bound = {}
                for pin, bits in pins.items():
                    port_bits = child.bits(pin)
                    if pin not in child.directions or len(port_bits) != len(bits):
                        raise NetlistError("%s.%s does not match module %s" % (path, pin, cell))
                    for port_bit, bit in zip(port_bits, bits):
                        child_bound[port_bit] = net(bit)
                self.walk(child, path + "/", child_bound)
                continue
            ports = self.cells.get(cell)
            if ports is None:
                raise NetlistError("no model for cell %s of %s" % (cell, path))
            flat_pins = {}
            for pin, bits in pins.items():
                if pin not in ports:
                    raise NetlistError("%s has no pin %s (%s)" % (cell, pin, path))
                direction, width, msb, lsb = ports[pin]
                if len(bits) not in (0, width):
                    raise NetlistError("%s.%s has %d bits, %s wants %d" % (path, pin, len(bits), cell, width))
                if width == 1:
                    if bits:
                        flat_pins[pin] = net(bits[0])
                else:
                    step = -1 if msb >= lsb else 1
                    for offset, index in enumerate(range(msb, lsb + step, step)):
                        if bits:
                            flat_pins["%s[%d]" % (pin, index)] = net(bits[offset])
            self.instances.append((cell, path, flat_pins))


def cell_is(cell, prefixes):
    return cell.startswith(prefixes)


def clock_source(flat, net):
    """Input port and edge that clock a pin, through repeaters and clock gates."""
    inverted = False
    for _ in range(256):
        if net in flat.input_of_net:
            return flat.input_of_net[net], "fall" if inverted else "rise"
        if net not in flat.drivers:
            raise NetlistError("clock net %s has no driver" % net)
        index, pin = flat.drivers[net]
        cell, name, pins = flat.instances[index]
        if cell_is(cell, REPEATERS):
            inverted ^= cell.startswith("sg13g2_inv_")
            net = pins["A"]
        elif cell_is(cell, CLOCK_GATES):
            net = pins["CLK"]
        else:
            raise NetlistError("clock of %s passes %s (%s), which the check cannot follow" % (net, name, cell))
    raise NetlistError("clock trace from %s does not end" % net)


def trace_chain(flat, out_bit):
    """Elements of one chain, from its scan_out port back to its scan_in port."""
    net = flat.outputs[out_bit]
    elements = []
    inverted = False
    seen = set()
    while True:
        if net in flat.input_of_net:
            elements.reverse()
            return flat.input_of_net[net], elements, inverted
        if net in seen:
            raise NetlistError("chain of %s runs in a loop at net %s" % (out_bit, net))
        seen.add(net)
        if net.startswith("1'b") or net not in flat.drivers:
            raise NetlistError("chain of %s is cut: net %s has no driver" % (out_bit, net))
        index, pin = flat.drivers[net]
        cell, name, pins = flat.instances[index]
        if cell_is(cell, REPEATERS):
            inverted ^= cell.startswith("sg13g2_inv_")
            net = pins["A"]
        elif cell_is(cell, SCAN_FLOPS) and pin == "Q":
            source, edge = clock_source(flat, pins["CLK"])
            elements.append(("flop", name, edge, source))
            net = pins["SCD"]
        elif cell_is(cell, LOCKUP_LATCHES):
            source, edge = clock_source(flat, pins["GATE_N"])
            elements.append(("latch", name, edge, source))
            net = pins["D"]
        else:
            raise NetlistError("chain of %s passes %s (%s pin %s), which is not a scan element"
                               % (out_bit, name, cell, pin))


def chain_delay(elements):
    """Half cycles from a bit at scan_in to the same bit at scan_out.

    Time counts in half cycles of the one shift clock, rising edges even.
    A rising-edge flop takes a bit at the first rising edge after it
    arrives, a falling-edge flop at the first falling edge. A lockup latch
    on a rising-edge clock is open while that clock is low.
    """
    arrival = 0
    for kind, name, edge, source in elements:
        if kind == "flop":
            parity = 0 if edge == "rise" else 1
            arrival += 1
            while arrival % 2 != parity:
                arrival += 1
        else:
            open_parity = 1 if edge == "rise" else 0
            while arrival % 2 != open_parity:
                arrival += 1
    return arrival


# Testbench

def write_bench(path, flat, top, chains, args):
    cycles = max(chain["latency"] for chain in chains) + len(chains) + args.margin
    total = 2 * cycles
    generator = random.Random(1)
    lines = ["// Scan shift bench of %s, written by scripts/scan_shift.py" % top,
             "`timescale 1ns/1ps",
             "module scan_shift_tb;", ""]
    lines.append("  localparam int CHAINS = %d;" % len(chains))
    lines.append("  localparam int CYCLES = %d;" % total)
    lines.append("  logic clk = 1'b0;")
    lines.append("  logic [CHAINS-1:0] scan_in_bits = '0;")
    lines.append("  logic [CHAINS-1:0] pattern [CYCLES];")
    lines.append("  int latency [CHAINS];")
    lines.append("  logic [CHAINS-1:0] inverted;")
    lines.append("  int errors = 0;")
    lines.append("")

    # Connect the ports
    connections = []
    declared = set()
    scan_in_position = {chain["scan_in"]: position for position, chain in enumerate(chains)}
    for port in flat.top.ports:
        direction = flat.top.directions[port]
        bits = flat.top.bits(port)
        if port in flat.top.ranges:
            msb, lsb = flat.top.ranges[port]
            width = "[%d:%d] " % (msb, lsb)
        else:
            width = ""
        lines.append("  wire %s%s;" % (width, port))
        declared.add(port)
        connections.append("    .%s(%s)" % (port, port))
        if direction != "input":
            continue
        for bit in bits:
            name = bit.split("[")[0]
            if bit in scan_in_position:
                value = "scan_in_bits[%d]" % scan_in_position[bit]
            elif name in args.clock:
                value = "clk"
            elif name in args.high:
                value = "1'b1"
            else:
                value = "1'b0"
            lines.append("  assign %s = %s;" % (bit, value))
    lines.append("")
    lines.append("  %s dut (" % top)
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  always #%.3f clk = ~clk;" % (SHIFT_PERIOD_NS / 2))
    lines.append("")

    # Write the latencies and patterns
    lines.append("  initial begin")
    for position, chain in enumerate(chains):
        lines.append("    latency[%d] = %d;" % (position, chain["latency"]))
        lines.append("    inverted[%d] = 1'b%d;" % (position, chain["inverted"]))
    lines.append("  end")
    lines.append("")
    rows = []
    for cycle in range(total):
        word = 0
        for position in range(len(chains)):
            if cycle < cycles:
                bit = 1 if cycle == position + 1 else 0
            elif cycle < cycles + cycles // 2:
                bit = (cycle + position) % 2
            else:
                bit = generator.randint(0, 1)
            word |= bit << position
        rows.append("    pattern[%d] = %d'h%x;" % (cycle, len(chains), word))
    lines.append("  initial begin")
    lines += rows
    lines.append("  end")
    lines.append("")

    # Shift and compare every chain
    outputs = [chain["scan_out"] for chain in chains]
    lines.append("  wire [CHAINS-1:0] scan_out_bits = {%s};" % ", ".join(reversed(outputs)))
    lines.append("")
    lines.append("  initial begin")
    lines.append('    $display("scan: %%0d chains, %%0d shift cycles of %.1f ns", CHAINS, CYCLES);'
                 % SHIFT_PERIOD_NS)
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("      @(posedge clk);")
    lines.append("      #1 scan_in_bits = pattern[cycle];")
    lines.append("      #%.3f;" % (SHIFT_PERIOD_NS - 2))
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("        if (cycle >= latency[chain]) begin")
    lines.append("          if (scan_out_bits[chain] !== (pattern[cycle - latency[chain]][chain] ^ inverted[chain])) begin")
    lines.append("            if (errors < 20)")
    lines.append('              $display("scan: chain %0d cycle %0d out %b expected %b", chain, cycle,')
    lines.append("                       scan_out_bits[chain], pattern[cycle - latency[chain]][chain] ^ inverted[chain]);")
    lines.append("            errors++;")
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    lines.append("      if (cycle % 200 == 199)")
    lines.append('        $display("scan: %0d cycles shifted, %0d mismatches", cycle + 1, errors);')
    lines.append("    end")
    lines.append('    $display("scan: %0d mismatches in %0d cycles", errors, CYCLES);')
    lines.append("    if (errors == 0)")
    lines.append('      $display("SCAN SHIFT PASS");')
    lines.append("    else")
    lines.append('      $display("SCAN SHIFT FAIL");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, top first")
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--clock", action="append", default=[], help="clock ports, all driven by the shift clock")
    parser.add_argument("--high", action="append", default=[], help="inputs held at 1 (resets, scan_en, test_mode)")
    parser.add_argument("--simulate", required=True, help="simulator command with {top}, {files} and {log}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=int, default=16)
    parser.add_argument("--max-flops", type=int, default=0, help="flops a chain may hold at most, 0 for no limit")
    parser.add_argument("--balance", type=float, default=0.0,
                        help="percent of the longest chain by which the shortest may fall short, 0 for no limit")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        os.makedirs(args.out, exist_ok=True)
        for path in args.netlist + args.model:
            if not os.path.isfile(path):
                raise NetlistError("missing file %s" % path)

        # Read the netlists
        started = time.time()
        print("scan: reading %s" % ", ".join(args.netlist), flush=True)
        modules = read_netlists(args.netlist)
        cells = read_cell_ports(args.model)
        flat = Flat(modules, cells, args.top)
        print("scan: %d leaf cells in %s, read in %.0f s" % (len(flat.instances), args.top, time.time() - started),
              flush=True)

        # Trace every chain back from its output
        chains = []
        members = {}
        out_bits = sorted((bit for bit in flat.outputs if re.match(r"scan_out\[\d+\]$", bit)),
                          key=lambda bit: int(re.search(r"\d+", bit).group()))
        if not out_bits:
            raise NetlistError("%s has no scan_out ports" % args.top)
        for out_bit in out_bits:
            in_bit, elements, inverted = trace_chain(flat, out_bit)
            if in_bit.replace("scan_in", "") != out_bit.replace("scan_out", ""):
                raise NetlistError("%s is fed from %s" % (out_bit, in_bit))
            delay = chain_delay(elements)
            flops = [element for element in elements if element[0] == "flop"]
            for element in flops:
                if element[1] in members:
                    raise NetlistError("%s is on %s and %s" % (element[1], members[element[1]], out_bit))
                members[element[1]] = out_bit
            chains.append({"scan_in": in_bit, "scan_out": out_bit, "flops": len(flops),
                           "latches": len(elements) - len(flops), "latency": delay // 2,
                           "inverted": int(inverted),
                           "falling": sum(1 for element in flops if element[2] == "fall")})
        scan_flops = sum(1 for cell, name, pins in flat.instances if cell_is(cell, SCAN_FLOPS))
        for chain in chains:
            print("scan: %s to %s, %d flops (%d falling-edge), %d lockup latches, latency %d cycles%s"
                  % (chain["scan_in"], chain["scan_out"], chain["flops"], chain["falling"], chain["latches"],
                     chain["latency"], ", inverted" if chain["inverted"] else ""))
        print("scan: %d chains hold %d of %d scan flops, longest %d"
              % (len(chains), len(members), scan_flops, max(chain["flops"] for chain in chains)), flush=True)
        if len(members) != scan_flops:
            raise NetlistError("%d scan flops are on no chain" % (scan_flops - len(members)))

        # Write the bench and the file list
        bench = os.path.join(args.out, "scan_shift_tb.sv")
        cycles = write_bench(bench, flat, args.top, chains, args)
        files = os.path.join(args.out, "files.f")
        with open(files, "w") as handle:
            for path in args.model + args.netlist + [bench]:
                handle.write(os.path.abspath(path) + "\n")

        # Simulate
        log = os.path.join(args.out, "simulation.log")
        command = args.simulate.format(top="scan_shift_tb", files=files, log=log)
        print("scan: simulating %d shift cycles, log in %s" % (cycles, log), flush=True)
        started = time.time()
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        print("scan: simulator finished in %.0f s with exit code %d" % (time.time() - started, result.returncode))
        lines = open(log).read().splitlines()
        for line in lines:
            if line.startswith("scan:"):
                print(line)
        if result.returncode != 0:
            raise NetlistError("the simulator exited with %d" % result.returncode)
        if "SCAN SHIFT PASS" not in lines:
            raise NetlistError("the bench did not report a pass")

        # Judge the chain lengths, spare flops included
        longest = max(chain["flops"] for chain in chains)
        shortest = min(chain["flops"] for chain in chains)
        over = [chain for chain in chains if args.max_flops and chain["flops"] > args.max_flops]
        if over:
            raise NetlistError("%s holds %d flops (at most %d)%s"
                               % (over[0]["scan_in"], over[0]["flops"], args.max_flops,
                                  " and %d more chains are over" % (len(over) - 1) if len(over) > 1 else ""))
        if args.balance and 100.0 * (longest - shortest) / longest > args.balance:
            raise NetlistError("chains of %d to %d flops differ by %.1f%% of the longest (at most %.1f%%)"
                               % (shortest, longest, 100.0 * (longest - shortest) / longest, args.balance))
    except subprocess.TimeoutExpired:
        print("FAIL scan shift: the simulation ran past %d s" % args.timeout)
        return 1
    except (NetlistError, OSError) as error:
        print("FAIL scan shift: %s" % error)
        return 1
    except Exception as error:
        print("FAIL scan shift: the check stopped on %s: %s" % (type(error).__name__, error))
        return 1
    print("PASS scan shift: %d chains of %s, %d to %d flops, every pattern arrived with its latency"
          % (len(chains), args.top, min(chain["flops"] for chain in chains), max(chain["flops"] for chain in chains)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
