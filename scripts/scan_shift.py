#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py    Scan chain trace and shift simulation of a netlist
# ---------------------------------------------------------------------------

import argparse
import bisect
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from collections import defaultdict

# Every threshold voltage shares the RVT function, and only RVT models ship
# with the kit, so the netlist is simulated and traced with RVT cell names.
VT_SUFFIX = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_)(?:SL|L|R)\b")


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

MODEL_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\S", re.S)
DIRECTIONS = {"input", "output", "inout"}
TYPE_WORDS = {"wire", "reg", "logic", "signed", "unsigned", "tri", "bit"}
GATE_LINE = re.compile(r"^\s*(buf|not|and|or|nand|nor|xor|xnor|altos_\w+)\s*\(", re.M)


class Cell:
    def __init__(self, name, pins, gates):
        self.name = name
        self.pins = pins
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        self.kind = "other"
        if len(inputs) == 1 and len(outputs) == 1 and gates in (["buf"], ["not"]):
            self.kind = "buffer" if gates == ["buf"] else "inverter"
            self.input, self.output = inputs[0], outputs[0]
        elif {"SI", "SE", "CLK"} <= set(inputs) and ({"QN", "Q"} & set(outputs)):
            self.kind = "scan_flop"
            self.output = "QN" if "QN" in outputs else "Q"
        elif "GCLK" in outputs and "CLK" in inputs:
            self.kind = "clock_gate"

    def direction(self, pin):
        return self.pins.get(pin)


def read_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.group(1), match.group(2)
            pins = {}
            direction = None
            depth = 0
            for token in MODEL_TOKEN.findall(body.split("specify", 1)[0]):
                if token.startswith("//") or token.startswith("/*"):
                    continue
                if token == "[":
                    depth += 1
                elif token == "]":
                    depth -= 1
                elif depth:
                    continue
                elif token in DIRECTIONS:
                    direction = token
                elif token in (";", ")"):
                    direction = None
                elif direction and token not in TYPE_WORDS and re.match(r"[A-Za-z_]", token):
                    pins[token] = direction
            gates = GATE_LINE.findall(body.split("specify", 1)[0])
            cells[name] = Cell(name, pins, gates)
    return cells


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.X | re.S)

LITERAL = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)")


def literal_bits(text):
    match = LITERAL.fullmatch(text)
    if not match:
        raise NetlistError(f"unsized constant {text}")
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    step = {"b": 1, "o": 3, "h": 4}.get(base.lower())
    if step is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * step if digit in "xz?" else format(int(digit, 16), f"0{step}b")
                       for digit in digits)
    width = int(width) if width else len(bits)
    bits = bits.replace("?", "z")
    bits = bits.rjust(width, bits[0] if bits[0] in "xz" else "0")[-width:]
    return [("const", bit) for bit in bits]


class Netlist:
    def __init__(self, text, top, cells):
        self.cells = cells
        self.newlines = [index for index, char in enumerate(text) if char == "\n"]
        self.tokens = []
        position = 0
        while position < len(text):
            match = NETLIST_TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"line {self.line(position)}: unexpected character {text[position]!r}")
            if match.lastgroup not in ("space", "comment"):
                self.tokens.append((match.lastgroup, match.group(), position))
            position = match.end()
        self.index = 0
        self.ranges = {}
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.supplies = {}
        self.modules = [self.tokens[i + 1][1] for i, token in enumerate(self.tokens[:-1])
                        if token[1] == "module"]
        if top not in self.modules:
            raise NetlistError(f"no module {top} in the netlist")
        self.index = next(i for i, token in enumerate(self.tokens)
                          if token[1] == "module" and self.tokens[i + 1][1] == top) + 2
        self.parse_module()

    # Tokens

    def line(self, position):
        return bisect.bisect_left(self.newlines, position) + 1

    def fail(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        raise NetlistError(f"line {self.line(position)}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.index][1]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.index += 1
        return token

    def identifier(self):
        text = self.peek()
        if self.tokens[self.index][0] not in ("name", "escaped"):
            self.fail(f"expected a name, found '{text}'")
        self.index += 1
        return text

    def number(self):
        text = self.peek()
        if not text.isdigit():
            self.fail(f"expected a bit index, found '{text}'")
        self.index += 1
        return int(text)

    # Declarations

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def parse_declaration(self, keyword):
        while self.peek() in TYPE_WORDS:
            self.take()
        bus = self.parse_range()
        names = [self.identifier()]
        while self.peek() == ",":
            self.take(",")
            if self.peek() in DIRECTIONS:
                break
            names.append(self.identifier())
        for name in names:
            if bus is not None:
                self.ranges[name] = bus
            if keyword in DIRECTIONS:
                self.ports[name] = keyword
            elif keyword in ("supply0", "supply1"):
                self.supplies[name] = keyword[-1]
        return names

    def parse_module(self):
        if self.peek() == "#":
            self.fail("parameterized top module")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in DIRECTIONS:
                    self.parse_declaration(self.take())
                else:
                    self.identifier()
                    if self.peek() == ",":
                        self.take(",")
            self.take(")")
        self.take(";")

        while True:
            token = self.peek()
            if token == "endmodule":
                return
            if token in DIRECTIONS or token in ("wire", "tri", "supply0", "supply1"):
                self.take()
                self.parse_declaration(token)
                self.take(";")
            elif token == "assign":
                self.take()
                while True:
                    target = self.parse_expression()
                    self.take("=")
                    source = self.parse_expression()
                    if len(target) != len(source):
                        self.fail("assignment of unequal widths")
                    if any(bit[0] != "net" for bit in target):
                        self.fail("assignment to a constant")
                    self.assigns.extend(zip(target, source))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif self.tokens[self.index][0] in ("name", "escaped"):
                self.parse_instance()
            else:
                self.fail(f"statement not understood: '{token}'")

    def parse_instance(self):
        cell = self.identifier()
        if cell in self.modules:
            self.fail(f"instance of module {cell}: the netlist must be flat")
        if self.peek() == "#":
            self.fail(f"parameters on an instance of {cell}")
        name = self.identifier()
        connections = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"{name}: connections must be by name")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.parse_expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if cell not in self.cells:
            self.fail(f"no model for cell {cell}")
        self.instances.append((cell, name, connections))

    # Expressions, as lists of bits from the most significant

    def parse_expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = self.parse_expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.parse_expression()
            self.take("}")
            return bits
        if self.tokens[self.index][0] == "number":
            try:
                return literal_bits(self.take())
            except NetlistError as error:
                self.index -= 1
                self.fail(str(error))
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = low = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
        elif name in self.ranges:
            high, low = self.ranges[name]
        else:
            if name in self.supplies:
                return [("const", self.supplies[name])]
            return [("net", name)]
        step = -1 if high >= low else 1
        return [("net", f"{name}[{bit}]") for bit in range(high, low + step, step)]


# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------

class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cells = netlist.cells
        self.instances = {}
        self.drivers = defaultdict(list)
        self.scan_flops = []

        for name, direction in netlist.ports.items():
            if direction == "input":
                for _, bit in self.port_bits(name):
                    self.drivers[bit].append(("port", name, bit))
        for target, source in netlist.assigns:
            self.drivers[target[1]].append(("assign", source))
        for cell_name, name, connections in netlist.instances:
            cell = self.cells[cell_name]
            self.instances[name] = (cell, connections)
            if cell.kind == "scan_flop":
                self.scan_flops.append(name)
            for pin, bits in connections.items():
                direction = cell.direction(pin)
                if direction is None:
                    raise NetlistError(f"{name}: cell {cell_name} has no pin {pin}")
                if direction == "input":
                    continue
                for bit in bits:
                    if bit[0] == "net":
                        self.drivers[bit[1]].append(("cell", name, pin))

    def port_bits(self, name):
        if name in self.netlist.ranges:
            high, low = self.netlist.ranges[name]
            step = -1 if high >= low else 1
            return [("net", f"{name}[{bit}]") for bit in range(high, low + step, step)]
        return [("net", name)]

    def pin_bit(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        if len(bits) != 1:
            raise NetlistError(f"{instance}: pin {pin} is unconnected")
        return bits[0]

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if not drivers:
            raise NetlistError(f"net {net} has no driver")
        if len(drivers) > 1:
            raise NetlistError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def trace_back(self, bit, stop_at_flops):
        """Walks from a net towards its source through buffers, inverters,
        assignments and, for clocks, clock gates. Returns the source, the
        inversions on the way and, with stop_at_flops, the scan flop."""
        inversions = 0
        seen = set()
        while True:
            if bit[0] == "const":
                return ("const", bit[1]), inversions
            net = bit[1]
            if net in seen:
                raise NetlistError(f"combinational loop at net {net}")
            seen.add(net)
            source = self.driver(net)
            if source[0] == "port":
                return ("port", net), inversions
            if source[0] == "assign":
                bit = source[1]
                continue
            _, instance, pin = source
            cell, _ = self.instances[instance]
            if cell.kind in ("buffer", "inverter") and pin == cell.output:
                inversions += cell.kind == "inverter"
                bit = self.pin_bit(instance, cell.input)
            elif cell.kind == "clock_gate" and pin == "GCLK" and not stop_at_flops:
                bit = self.pin_bit(instance, "CLK")
            elif cell.kind == "scan_flop" and pin == cell.output and stop_at_flops:
                return ("flop", instance), inversions
            else:
                return ("cell", f"{instance}/{pin} ({cell.name})"), inversions

    def clock_of(self, flop):
        source, inversions = self.trace_back(self.pin_bit(flop, "CLK"), stop_at_flops=False)
        if source[0] != "port":
            return f"{source[1]}"
        return source[1] + ("~" if inversions % 2 else "")

    def trace_chain(self, index):
        """Stages of chain index from scan_in to scan_out, with the parity."""
        try:
            return self.trace_stages(index)
        except NetlistError as error:
            if str(error).startswith(f"chain {index}:"):
                raise
            raise NetlistError(f"chain {index}: {error}")

    def trace_stages(self, index):
        stages = []
        inversions = 0
        bit = ("net", f"scan_out[{index}]")
        while True:
            source, steps = self.trace_back(bit, stop_at_flops=True)
            inversions += steps
            if source[0] == "flop":
                flop = source[1]
                if flop in stages:
                    raise NetlistError(f"chain {index}: loop through {flop}")
                stages.append(flop)
                inversions += self.instances[flop][0].output == "QN"
                bit = self.pin_bit(flop, "SI")
                continue
            where = f"SI of {stages[-1]}" if stages else f"scan_out[{index}]"
            if source[0] == "port" and source[1] == f"scan_in[{index}]":
                return list(reversed(stages)), inversions % 2
            if source[0] == "port":
                raise NetlistError(f"chain {index}: {where} comes from port {source[1]}")
            if source[0] == "const":
                raise NetlistError(f"chain {index}: {where} is tied to constant {source[1]}")
            raise NetlistError(f"chain {index}: {where} is driven by {source[1]}")


def parse_domains(text, chains):
    domains = {}
    for item in text.split():
        match = re.fullmatch(r"(\w+(?:\+\w+)*):(\d+)(?:-(\d+))?", item)
        if not match:
            raise NetlistError(f"clock of chains not understood: '{item}'")
        ports, first, last = match.groups()
        for index in range(int(first), int(last or first) + 1):
            domains[index] = ports.split("+")
    missing = sorted(set(range(chains)) - set(domains))
    if missing:
        raise NetlistError(f"no clock given for chains {missing}")
    return domains


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def run_simulator(command, log_path, timeout):
    """Runs the simulator in a process group of its own, so that a time-out
    stops it with its children. Returns the exit code, or a reason."""
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            return None, f"the simulator did not start ({error})", 0.0
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=10)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            return None, f"no result after {timeout} s", time.monotonic() - start
    return code, None, time.monotonic() - start


CHAIN_LINE = re.compile(r"^chain (\d+) length (\d+) measured (-?\d+) inversion ([01]) "
                        r"mismatches (\d+) (PASS|FAIL)(.*)$")


def read_results(log_path):
    results = {}
    verdict = None
    with open(log_path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = CHAIN_LINE.match(line)
            if match:
                index = int(match.group(1))
                if index in results:
                    raise NetlistError(f"chain {index} reported twice in {log_path}")
                results[index] = {
                    "length": int(match.group(2)),
                    "measured": int(match.group(3)),
                    "inversion": int(match.group(4)),
                    "mismatches": int(match.group(5)),
                    "result": match.group(6),
                    "detail": match.group(7).strip(),
                }
            elif line in ("SCAN SHIFT PASS", "SCAN SHIFT FAIL"):
                verdict = line.split()[-1]
    return results, verdict


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def write_package(path, chains, lengths, inversions):
    with open(path, "w") as handle:
        handle.write("// Written by scan_shift.py from the traced chains\n")
        handle.write("`timescale 1ns/1ps\n")
        handle.write("package scan_chains_pkg;\n")
        handle.write(f"  localparam int CHAINS  = {chains};\n")
        handle.write(f"  localparam int LONGEST = {max(lengths)};\n")
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"  localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")
        handle.write("endpackage\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and "
                                     "shift a pattern through each in the simulator.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="vtu")
    parser.add_argument("--chains", type=int, default=17)
    parser.add_argument("--domains", default="clk:0-15 clk+axi_clk:16",
                        help="clock ports of each chain in their order along it, as "
                        "'PORT[+PORT]:FIRST-LAST ...'")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} and {top} in place of the "
                        "file list and the top module")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report_lines = []

    def report(line=""):
        print(line)
        report_lines.append(line)

    def finish(verdict):
        report(f"SCAN SHIFT {verdict}")
        with open(os.path.join(args.out, "report.txt"), "w") as handle:
            handle.write("\n".join(report_lines) + "\n")
        return 0 if verdict == "PASS" else 1

    # Trace
    try:
        with open(args.netlist) as handle:
            text = VT_SUFFIX.sub(r"\1R", handle.read())
        netlist_copy = os.path.join(args.out, "netlist.v")
        with open(netlist_copy, "w") as handle:
            handle.write(text)

        cells = read_cells(args.cells + args.models)
        design = Design(Netlist(text, args.top, cells))
        for port in ("scan_in", "scan_out"):
            width = len(design.port_bits(port)) if port in design.netlist.ports else 0
            if width != args.chains:
                raise NetlistError(f"{port} has {width} bits, expected {args.chains}")
        domains = parse_domains(args.domains, args.chains)
    except (OSError, NetlistError) as error:
        report(f"Scan trace of {args.netlist}: {error}")
        return finish("FAIL")

    report(f"Scan chains of {args.netlist}")
    traced = {}
    problems = []
    owner = {}
    for index in range(args.chains):
        try:
            stages, inversion = design.trace_chain(index)
            clocks = sorted({design.clock_of(flop) for flop in stages})
        except NetlistError as error:
            problems.append(str(error))
            continue
        if not stages:
            problems.append(f"chain {index}: scan_in[{index}] reaches scan_out[{index}] through no flop")
        else:
            # Clock ports along the chain, a run each, in the order given
            runs = []
            for flop in stages:
                clock = design.clock_of(flop)
                if not runs or runs[-1] != clock:
                    runs.append(clock)
            if runs != domains[index]:
                problems.append(f"chain {index}: clocked by {' then '.join(runs)},"
                                f" expected {' then '.join(domains[index])}")
        for flop in stages:
            if flop in owner:
                problems.append(f"chain {index}: {flop} is also in chain {owner[flop]}")
            owner[flop] = index
        traced[index] = (stages, inversion)

    # A chain that does not trace leaves its flops outside every chain, so
    # they are counted only when all chains trace.
    outside = [flop for flop in design.scan_flops if flop not in owner]
    if outside and not problems:
        shown = ", ".join(outside[:5]) + (" ..." if len(outside) > 5 else "")
        problems.append(f"{len(outside)} scan flops in no chain: {shown}")

    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        for index, (stages, inversion) in sorted(traced.items()):
            handle.write(f"chain {index} flops {len(stages)} inversion {inversion}\n")
            handle.writelines(f"  {flop}\n" for flop in stages)

    if problems:
        for problem in problems:
            report(f"Trace: {problem}")
        return finish("FAIL")

    # Shift
    lengths = [len(traced[index][0]) for index in range(args.chains)]
    inversions = [traced[index][1] for index in range(args.chains)]
    package = os.path.join(args.out, "scan_chains_pkg.sv")
    write_package(package, args.chains, lengths, inversions)
    file_list = os.path.join(args.out, "sim.f")
    with open(file_list, "w") as handle:
        for path in [package, args.testbench, netlist_copy] + args.models + args.cells:
            handle.write(os.path.abspath(path) + "\n")

    command = shlex.split(args.simulator.format(files=file_list, top="scan_shift_tb"))
    log_path = os.path.join(args.out, "sim.log")
    code, problem, seconds = run_simulator(command, log_path, args.timeout)
    if problem:
        report(f"Simulation: {problem}, see {log_path}")
        return finish("FAIL")
    try:
        results, verdict = read_results(log_path)
    except NetlistError as error:
        report(f"Simulation: {error}")
        return finish("FAIL")

    report(f"{'chain':>5}  {'clock':<11}  {'flops':>5}  {'inverts':<7}  {'measured':>8}  result")
    failed = 0
    for index in range(args.chains):
        stages, inversion = traced[index]
        result = results.get(index)
        if result is None:
            outcome, measured = "no result", "-"
        else:
            measured = str(result["measured"])
            outcome = "pass"
            if result["result"] != "PASS" or result["measured"] != len(stages) \
                    or result["length"] != len(stages) or result["inversion"] != inversion:
                outcome = "FAIL " + result["detail"]
        failed += outcome != "pass"
        report(f"{index:>5}  {'+'.join(domains[index]):<11}  {len(stages):>5}  "
               f"{'yes' if inversion else 'no':<7}  {measured:>8}  {outcome}")
    report(f"Scan flops: {len(design.scan_flops)} in {args.chains} chains, "
           f"simulated in {seconds:.0f} s")

    if code != 0 or verdict != "PASS" or failed:
        report(f"Simulation: exit {code}, testbench verdict {verdict or 'missing'}, see {log_path}")
        return finish("FAIL")
    return finish("PASS")


if __name__ == "__main__":
    sys.exit(main())
