#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_views.py    Hand-off views read back and compared
# ---------------------------------------------------------------------------

import argparse
import bisect
import csv
import os
import re
import sys
import time
import traceback
from collections import defaultdict

VIEW_FILES = ["vtu.gds", "vtu.lef", "vtu.v", "vtu_func.sdc", "vtu_shift.sdc", "vtu_spares.csv"]
CORNERS = ["slow", "typical", "fast"]

# Planned pin edges, by port name or prefix
PLANNED_EDGES = [
    ("desc_", "west"),
    ("trim_", "west"),
    ("seg_", "east"),
    ("ptw_", "north"),
    ("axi_", "south"),
    ("scan_", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
]
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

SPARE_NAME = re.compile(r"^spare_\d+_")


class Findings:
    def __init__(self):
        self.lines = []
        self.failures = []

    def say(self, text=""):
        self.lines.append(text)

    def fail(self, section, text):
        line = f"FAIL: {section}: {text}"
        self.failures.append(line)
        self.lines.append(line)

    def finish(self, title, report, work=None):
        verdict = "PASS" if not self.failures else f"FAIL ({len(self.failures)} findings)"
        self.say()
        started = os.path.join(work, "started") if work else ""
        if os.path.isfile(started):
            with open(started) as handle:
                self.say(f"Run time: {int(time.time()) - int(handle.read().strip())} s")
        self.say(f"Report: {report}")
        self.say(f"{title}: {verdict}")
        os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
        with open(report, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        print("\n".join(self.lines))
        return 0 if not self.failures else 1


def group_name(port):
    match = re.match(r"^(.*)\[\d+\]$", port)
    return f"{match.group(1)}[*]" if match else port


def planned_edge(port):
    for prefix, edge in PLANNED_EDGES:
        if port == prefix or (prefix.endswith("_") and port.startswith(prefix)):
            return edge
    return None


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]|\S")


class Netlist:
    """Flat structural Verilog as written by the layout tool."""

    def __init__(self, path, top="vtu"):
        self.path = path
        self.ports = []
        self.instances = {}
        self.assigns = set()
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
        if not start:
            raise ValueError(f"{path}: no module {top}")
        end = text.find("endmodule", start.end())
        tokens = TOKEN.findall(text[start.end():end])
        self._parse(tokens)

    def _parse(self, tokens):
        position = tokens.index(";") + 1
        while position < len(tokens):
            stop = tokens.index(";", position)
            statement = tokens[position:stop]
            position = stop + 1
            head = statement[0]
            if head in ("input", "output", "inout"):
                width = 1
                rest = statement[1:]
                if rest[0] == "[":
                    width = abs(int(rest[1]) - int(rest[3])) + 1
                    rest = rest[5:]
                for name in rest:
                    if name != ",":
                        self.ports.append((name, head, width))
            elif head == "wire":
                continue
            elif head == "assign":
                self.assigns.add(" ".join(statement[1:]))
            elif len(statement) >= 3 and statement[2] == "(":
                cell, name = statement[0], statement[1].lstrip("\\")
                self.instances[name] = (cell, self._connections(statement[3:-1], name))
            else:
                raise ValueError(f"{self.path}: unparsed statement '{' '.join(statement[:8])} ...'")

    def _connections(self, tokens, name):
        pins = {}
        position = 0
        while position < len(tokens):
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise ValueError(f"{self.path}: unparsed connection of {name}")
            pin = tokens[position + 1]
            depth, cursor = 1, position + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[cursor], 0)
                cursor += 1
            pins[pin] = " ".join(token.lstrip("\\") for token in tokens[position + 3:cursor - 1])
            position = cursor
        return pins

    def port_bits(self):
        bits = {}
        for name, direction, width in self.ports:
            if width == 1:
                bits[name] = direction
            else:
                for index in range(width):
                    bits[f"{name}[{index}]"] = direction
        return bits


def cell_pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
    return directions


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_0-9.+\-\[\]!\'$]+|[(){}:;,]|(?P<stray>\S)')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("stray"):
            line = text.count("\n", 0, match.start()) + 1
            raise ValueError(f"{path}:{line}: unparsed Liberty character '{match.group(0)}'")
        tokens.append(match.group(0))
    stack = []
    root = None
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            done = stack.pop()
            if not stack:
                root = done
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[name] = " ".join(unquote(item) for item in tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [unquote(item) for item in tokens[position + 2:close] if item != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = Group(name, args)
                if stack:
                    stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                if stack:
                    stack[-1].attributes.setdefault(name, args)
                position = close + 2 if after == ";" else close + 1
        else:
            raise ValueError(f"{path}: unparsed Liberty near '{' '.join(tokens[position:position + 6])}'")
    if stack or root is None or root.kind != "library":
        raise ValueError(f"{path}: Liberty groups do not close")
    return root


def numbers(text):
    return [float(item) for item in text.replace(" ", "").split(",") if item != ""]


class Model:
    """The block's Liberty cell: pins, directions and arc tables."""

    def __init__(self, path):
        library = parse_liberty(path)
        self.time_unit = library.attributes.get("time_unit", "")
        self.templates = {}
        for template in library.children("lu_table_template"):
            self.templates[template.args[0]] = template
        cells = library.children("cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells, expected one")
        self.cell = cells[0]
        self.pins = {}
        self.clocks = set()
        self.arcs = defaultdict(list)
        for pin in self._pins(self.cell):
            name = pin.args[0]
            self.pins[name] = pin.attributes.get("direction", "")
            if pin.attributes.get("clock") == "true":
                self.clocks.add(name)
            for timing in pin.children("timing"):
                key = (name, timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", ""),
                       "early" if "sdf_cond" in timing.attributes else "late")
                for table in timing.groups:
                    self.arcs[key + (table.kind,)].append(self._table(table))

    def _pins(self, group):
        for child in group.groups:
            if child.kind == "pin":
                yield child
            elif child.kind == "bus":
                yield from self._pins(child)

    def _table(self, table):
        template = self.templates.get(table.args[0]) if table.args else None
        indices = []
        for axis in ("index_1", "index_2"):
            source = table.attributes.get(axis) or (template.attributes.get(axis) if template else None)
            if source:
                indices.append(numbers(source[0]))
        rows = [numbers(row) for row in table.attributes.get("values", [])]
        if not rows:
            raise ValueError(f"table {table.kind} without values")
        return indices, rows


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def evaluate(table, first, second):
    indices, rows = table
    if len(indices) == 2:
        column = [interpolate(indices[1], row, second) for row in rows]
        return interpolate(indices[0], column, first)
    if len(indices) == 1:
        return interpolate(indices[0], rows[0] if len(rows) == 1 else [row[0] for row in rows], first)
    return rows[0][0]


def table_difference(old, new):
    """Largest difference of two tables over the points of both."""
    grids = []
    for axis in range(max(len(old[0]), len(new[0]))):
        points = set()
        for table in (old, new):
            if axis < len(table[0]):
                points.update(table[0][axis])
        grids.append(sorted(points) or [0.0])
    while len(grids) < 2:
        grids.append([0.0])
    worst = (0.0, 0.0, 0.0)
    for first in grids[0]:
        for second in grids[1]:
            difference = evaluate(new, first, second) - evaluate(old, first, second)
            if abs(difference) > abs(worst[0]):
                worst = (difference, first, second)
    return worst


# ---------------------------------------------------------------------------
# Session results
# ---------------------------------------------------------------------------

RESULT_FIELDS = {
    "units": 1, "class": 1, "size": 2, "pin": 8, "bare": 3, "obs": 5, "layer": 2,
    "derate": 2, "clock": 2, "arc": 8, "none": 4, "through": 4,
    "spef_partial": 1, "spef_unannotated": 1, "spef_open_drivers": 1, "spef_loaded_driver": 1, "spef_unresolved": 1,
    "end": 2,
}


def read_result(path, findings, section):
    if not os.path.isfile(path):
        findings.fail(section, f"no result from the session ({path}); see its log beside it")
        return None
    records = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            tag, values = fields[0], fields[1:]
            if tag == "end" and len(values) == 1:
                values.append("")
            if tag not in RESULT_FIELDS or len(values) != RESULT_FIELDS[tag]:
                findings.fail(section, f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
                return None
            records[tag].append(values)
    if not records.get("end"):
        findings.fail(section, f"{path}: no end line")
        return None
    return records


def session_log_problems(path):
    errors, warnings = [], defaultdict(int)
    if not os.path.isfile(path):
        return [f"no log {path}"], warnings
    with open(path, errors="replace") as handle:
        for line in handle:
            if re.match(r"^(\[ERROR|Error:)", line):
                errors.append(line.strip())
            match = re.match(r"^\[WARNING (\S+)\]", line)
            if match:
                warnings[match.group(1)] += 1
    return errors, warnings


# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

def union_area(rectangles):
    if not rectangles:
        return 0
    ys = sorted({y for rectangle in rectangles for y in (rectangle[1], rectangle[3])})
    slot = {y: index for index, y in enumerate(ys)}
    events = []
    for x0, y0, x1, y1 in rectangles:
        events.append((x0, 1, y0, y1))
        events.append((x1, -1, y0, y1))
    events.sort()
    cover = [0] * (len(ys) - 1)
    covered, area, last = 0, 0, None
    for x, step, y0, y1 in events:
        if last is not None:
            area += covered * (x - last)
        for index in range(slot[y0], slot[y1]):
            before = cover[index] > 0
            cover[index] += step
            if (cover[index] > 0) != before:
                covered += (ys[index + 1] - ys[index]) * (1 if cover[index] > 0 else -1)
        last = x
    return area


def check_abstract(records, ports, findings):
    section = "LEF"
    empty = [tag for tag in ("units", "class", "size", "pin", "obs", "layer") if not records.get(tag)]
    if empty:
        findings.fail(section, f"the session gave no {', '.join(empty)} lines")
        return None
    dbu = int(records["units"][0][0])
    width, height = (int(value) for value in records["size"][0])
    findings.say(f"Abstract: class {records['class'][0][0]}, {width / dbu:.3f} x {height / dbu:.3f} um")
    if records["class"][0][0] != "BLOCK":
        findings.fail(section, f"macro class {records['class'][0][0]}, expected BLOCK")

    shapes = defaultdict(list)
    kinds = {}
    for name, use, direction, layer, *box in records["pin"]:
        shapes[name].append((layer, tuple(int(value) for value in box)))
        kinds[name] = (use, direction)
    for name, use, direction in records.get("bare", []):
        findings.fail(section, f"pin {name} has no shape")
        kinds[name] = (use, direction)

    # Supplies
    for supply, use in SUPPLIES.items():
        if supply not in kinds:
            findings.fail(section, f"supply pin {supply} missing")
            continue
        layers = sorted({layer for layer, _ in shapes[supply]})
        findings.say(f"  {supply}: {kinds[supply][0].lower()}, {len(shapes[supply])} shapes on {', '.join(layers)}")
        if kinds[supply][0] != use:
            findings.fail(section, f"supply pin {supply} is {kinds[supply][0]}, expected {use}")

    # Signal pins against the netlist's ports
    signals = {name for name, (use, _) in kinds.items() if use not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - signals)
    extra = sorted(signals - set(ports))
    for name in missing:
        findings.fail(section, f"port {name} of the netlist has no LEF pin")
    for name in extra:
        findings.fail(section, f"LEF pin {name} is no port of the netlist")

    edges = defaultdict(int)
    layers_used = defaultdict(int)
    for name in sorted(signals & set(ports)):
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[ports[name]]
        if kinds[name][1] != direction:
            findings.fail(section, f"pin {name} is {kinds[name][1]}, the netlist has {direction}")
        planned = planned_edge(name)
        touched = set()
        for layer, (x0, y0, x1, y1) in shapes[name]:
            layers_used[layer] += 1
            if layer not in SIGNAL_LAYERS:
                findings.fail(section, f"pin {name} on {layer}, signals are planned on "
                                       f"{SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
            if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
                findings.fail(section, f"pin {name} reaches outside the block")
            touched.update(edge for edge, hit in (("west", x0 == 0), ("east", x1 == width),
                                                  ("south", y0 == 0), ("north", y1 == height)) if hit)
        for edge in touched:
            edges[edge] += 1
        if planned is None:
            findings.fail(section, f"pin {name} has no planned edge")
        elif planned not in touched:
            where = " and ".join(sorted(touched)) or "no"
            findings.fail(section, f"pin {name} on {where} edge, planned {planned}")
    findings.say(f"  Signal pins: {len(signals)} for {len(ports)} ports; by edge "
                 + ", ".join(f"{edge} {edges[edge]}" for edge in ("west", "east", "north", "south"))
                 + "; by layer " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers_used.items())))

    # Obstructions
    obstructions = defaultdict(list)
    for layer, *box in records.get("obs", []):
        obstructions[layer].append(tuple(int(value) for value in box))
    routing = [layer for layer, _ in sorted(records["layer"], key=lambda item: int(item[1]))]
    findings.say()
    findings.say("  Obstructions by layer:")
    findings.say(f"  {'Layer':<8}{'Shapes':>8}{'Cover':>9}")
    for layer in routing + sorted(set(obstructions) - set(routing)):
        if layer not in obstructions and layer not in BLOCKED_LAYERS:
            continue
        share = union_area(obstructions[layer]) / (width * height) if obstructions[layer] else 0.0
        findings.say(f"  {layer:<8}{len(obstructions[layer]):>8}{share:>8.1%}")
        if layer in BLOCKED_LAYERS and not obstructions[layer]:
            findings.fail(section, f"no obstruction on {layer}")
    return shapes, obstructions, (width, height)


# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

def arc_values(records):
    values = {}
    for clock, port, kind, edge, value, *_ in records.get("arc", []):
        values[(clock, port, kind, edge)] = float(value)
    return values


def pessimism(kind, model, netlist):
    """Positive where the model asks more of the chip than the netlist does."""
    return netlist - model if kind == "out_min" else model - netlist


def check_timing(corner, model_records, netlist_records, model, ports, tolerance, findings, table):
    section = f"timing {corner}"
    model_values = arc_values(model_records)
    netlist_values = arc_values(netlist_records)

    for records, side in ((model_records, "model"), (netlist_records, "netlist")):
        for clock, source, sink, delay in records.get("through", []):
            findings.fail(section, f"{side} has a path from {source} straight to {sink} ({float(delay):.1f} ps)")

    # Arcs of the Liberty file that the model session must have seen
    kinds_of = {"setup_rising": ["setup"], "hold_rising": ["hold"], "rising_edge": ["out_max", "out_min"]}
    edge_of = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
    for pin, related, timing_type, _, kind_of_table in model.arcs:
        for kind in kinds_of.get(timing_type, []) if kind_of_table in edge_of else []:
            if (related, pin, kind, edge_of[kind_of_table]) not in model_values:
                findings.fail(section, f"Liberty arc {timing_type} {kind_of_table} of {pin} to {related} "
                                       "gave no path")

    groups = defaultdict(list)
    for key in sorted(set(model_values) | set(netlist_values)):
        clock, port, kind, edge = key
        if key not in model_values:
            findings.fail(section, f"{port} {kind} {edge} to {clock}: the netlist has a path, the model no arc "
                                   f"({netlist_values[key]:.1f} ps)")
            continue
        if key not in netlist_values:
            findings.fail(section, f"{port} {kind} {edge} to {clock}: the model has an arc, the netlist no path "
                                   f"({model_values[key]:.1f} ps)")
            continue
        groups[(group_name(port), clock, kind)].append((port, edge, model_values[key], netlist_values[key]))

    if not groups:
        findings.fail(section, "no port arc compared")
    spread = defaultdict(list)
    for (group, clock, kind), items in groups.items():
        for port, edge, model_value, netlist_value in items:
            spread[(clock, kind)].append((pessimism(kind, model_value, netlist_value), port, edge))
    for (clock, kind), items in sorted(spread.items()):
        low, high = min(items), max(items)
        findings.say(f"  {corner:<8}{clock:<9}{kind:<9}{len(items):>5}{-low[0]:>10.2f}  {low[1] + ' ' + low[2]:<24}"
                     f"{high[0]:>8.2f}  {high[1]} {high[2]}")
    for (group, clock, kind), items in sorted(groups.items()):
        worst = max if kind != "out_min" else min
        model_worst = worst(item[2] for item in items)
        netlist_worst = worst(item[3] for item in items)
        port, edge, model_value, netlist_value = max(items, key=lambda item: abs(item[2] - item[3]))
        difference = model_value - netlist_value
        optimistic = min(pessimism(kind, item[2], item[3]) for item in items)
        pessimistic = max(pessimism(kind, item[2], item[3]) for item in items)
        verdict = "ok"
        if optimistic < -tolerance["optimistic"]:
            verdict = "FAIL"
            bad = min(items, key=lambda item: pessimism(kind, item[2], item[3]))
            findings.fail(section, f"{bad[0]} {kind} {bad[1]} to {clock}: model {bad[2]:.2f} ps, netlist "
                                   f"{bad[3]:.2f} ps, {-pessimism(kind, bad[2], bad[3]):.2f} ps optimistic")
        if pessimistic > tolerance["pessimistic"]:
            verdict = "FAIL"
            bad = max(items, key=lambda item: pessimism(kind, item[2], item[3]))
            findings.fail(section, f"{bad[0]} {kind} {bad[1]} to {clock}: model {bad[2]:.2f} ps, netlist "
                                   f"{bad[3]:.2f} ps, {pessimism(kind, bad[2], bad[3]):.2f} ps pessimistic")
        table.append((corner, group, clock, kind, len(items), model_worst, netlist_worst, difference,
                      f"{port} {edge}", verdict))

    timed = {key[1] for key in model_values} | {key[1] for key in netlist_values}
    untimed = sorted(set(ports) - model.clocks - timed)
    findings.say(f"  Ports untimed in model and netlist alike: {', '.join(untimed) or 'none'}")


def check_liberty(corner, model, ports, findings):
    section = f"Liberty {corner}"
    if model.time_unit != "1ps":
        findings.fail(section, f"time unit {model.time_unit}, expected 1ps")
    for name, direction in sorted(ports.items()):
        if name not in model.pins:
            findings.fail(section, f"port {name} has no pin in the model")
        elif model.pins[name] != direction:
            findings.fail(section, f"pin {name} is {model.pins[name]}, the netlist has {direction}")
    for name in sorted(set(model.pins) - set(ports)):
        findings.fail(section, f"model pin {name} is no port of the netlist")
    for clock in ("clk", "axi_clk"):
        if clock not in model.clocks:
            findings.fail(section, f"pin {clock} is not a clock in the model")


# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

def command_prepare(arguments):
    netlist = Netlist(os.path.join(arguments.views, "vtu.v"))
    os.makedirs(arguments.work, exist_ok=True)
    with open(os.path.join(arguments.work, "empty_top.v"), "w") as handle:
        handle.write("module vtu_top ();\n  vtu u_vtu ();\nendmodule\n")
    with open(os.path.join(arguments.work, "top.v"), "w") as handle:
        names = [name for name, _, _ in netlist.ports]
        handle.write(f"module vtu_top ({', '.join(names)});\n")
        for name, direction, width in netlist.ports:
            handle.write(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};\n")
        handle.write(f"  vtu u_vtu ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")
    return 0


def check_files(views, findings):
    findings.say("Files:")
    for name in VIEW_FILES + [f"vtu_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]:
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            findings.fail("files", f"{name} missing or empty")
        else:
            findings.say(f"  {name:<18}{os.path.getsize(path):>12} bytes")


def log_summary(work, session, findings):
    errors, warnings = session_log_problems(os.path.join(work, f"{session}.log"))
    for error in errors:
        findings.fail(f"session {session}", error)
    shown = ", ".join(f"{code} x{count}" for code, count in sorted(warnings.items()))
    findings.say(f"  Session {session}: warnings {shown or 'none'}")


def command_report(arguments):
    findings = Findings()
    findings.say(f"Views: {os.path.abspath(arguments.views)}")
    findings.say(f"Input slew {arguments.slew} ps, output load {arguments.load} fF, tolerance "
                 f"{arguments.optimistic} ps optimistic, {arguments.pessimistic} ps pessimistic")
    findings.say()
    check_files(arguments.views, findings)
    findings.say()

    try:
        netlist = Netlist(os.path.join(arguments.views, "vtu.v"))
        ports = netlist.port_bits()
    except (OSError, ValueError) as error:
        findings.fail("netlist", str(error))
        return findings.finish("check-views", arguments.report, arguments.work)
    findings.say(f"Netlist: {len(netlist.ports)} ports, {len(ports)} bits, {len(netlist.instances)} instances")
    findings.say()

    records = read_result(os.path.join(arguments.work, "lef.txt"), findings, "LEF")
    log_summary(arguments.work, "lef", findings)
    if records:
        check_abstract(records, ports, findings)
    findings.say()

    tolerance = {"optimistic": arguments.optimistic, "pessimistic": arguments.pessimistic}
    table = []
    for corner in CORNERS:
        try:
            model = Model(os.path.join(arguments.views, f"vtu_{corner}.lib"))
        except (OSError, ValueError) as error:
            findings.fail(f"Liberty {corner}", str(error))
            continue
        check_liberty(corner, model, ports, findings)
        model_records = read_result(os.path.join(arguments.work, f"model_{corner}.txt"), findings, f"model {corner}")
        netlist_records = read_result(os.path.join(arguments.work, f"netlist_{corner}.txt"), findings,
                                      f"netlist {corner}")
        log_summary(arguments.work, f"model_{corner}", findings)
        log_summary(arguments.work, f"netlist_{corner}", findings)
        if not model_records or not netlist_records:
            continue
        check_parasitics(corner, netlist_records, findings)
        model_derates = sorted(tuple(item) for item in model_records.get("derate", []))
        findings.say(f"  Derates of the SDC, put on the model's delay arcs: "
                     + (", ".join(f"{edge} {value}" for edge, value in model_derates) or "none"))
        findings.say(f"  {'Corner':<8}{'Clock':<9}{'Arc':<9}{'Arcs':>5}{'Optimism':>10}  {'At':<24}"
                     f"{'Pessimism':>8}  At")
        check_timing(corner, model_records, netlist_records, model, ports, tolerance, findings, table)

    findings.say()
    findings.say("Port arcs, model against netlist, in ps: the worst of each group, and the largest difference of")
    findings.say("model less netlist at the bit named")
    findings.say(f"{'Corner':<8}{'Group':<22}{'Clock':<9}{'Arc':<9}{'Arcs':>5}{'Model':>10}{'Netlist':>10}"
                 f"{'Diff':>9}  {'At':<24}Verdict")
    for corner, group, clock, kind, count, model_worst, netlist_worst, difference, where, verdict in table:
        findings.say(f"{corner:<8}{group:<22}{clock:<9}{kind:<9}{count:>5}{model_worst:>10.2f}{netlist_worst:>10.2f}"
                     f"{difference:>9.2f}  {where:<24}{verdict}")
    if not table:
        findings.fail("timing", "empty comparison")
    return findings.finish("check-views", arguments.report, arguments.work)


def check_parasitics(corner, records, findings):
    section = f"SPEF {corner}"
    partial = int(records["spef_partial"][0][0]) if records.get("spef_partial") else None
    open_drivers = int(records["spef_open_drivers"][0][0]) if records.get("spef_open_drivers") else None
    if partial is None or open_drivers is None:
        findings.fail(section, "no annotation report")
        return
    findings.say(f"  SPEF {corner}: {partial} partly annotated nets, {open_drivers} unannotated drivers without load")
    if partial:
        findings.fail(section, f"{partial} nets partly annotated")
    for (name,) in records.get("spef_unresolved", [])[:10]:
        findings.fail(section, f"unannotated driver {name} not found in the netlist")
    loaded = [name for (name,) in records.get("spef_loaded_driver", [])]
    for name in loaded[:10]:
        findings.fail(section, f"driver {name} has loads but no parasitics")
    if len(loaded) > 10:
        findings.fail(section, f"{len(loaded) - 10} more drivers with loads but no parasitics")


# ---------------------------------------------------------------------------
# Respin against base
# ---------------------------------------------------------------------------

def read_spares(path, findings, label):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        findings.fail("spares", f"{label}: {error}")
        return {}
    if not rows or "name" not in rows[0]:
        findings.fail("spares", f"{label}: {path} has no spare")
        return {}
    return {row["name"]: row for row in rows}


def compare_abstracts(old, new, findings, label="A1"):
    section = f"LEF {label}"
    old_shapes, old_obstructions, old_size = old
    new_shapes, new_obstructions, new_size = new
    if old_size != new_size:
        findings.fail(section, f"size {new_size} differs from A0's {old_size}")
    pins = 0
    for name in sorted(set(old_shapes) | set(new_shapes)):
        if name not in new_shapes:
            findings.fail(section, f"pin {name} of A0 missing")
        elif name not in old_shapes:
            findings.fail(section, f"pin {name} is new")
        elif sorted(old_shapes[name]) != sorted(new_shapes[name]):
            findings.fail(section, f"pin {name} moved: {sorted(old_shapes[name])[:2]} to "
                                   f"{sorted(new_shapes[name])[:2]}")
        else:
            pins += 1
    findings.say(f"  {pins} pins the same in name, layer and rectangles")
    # Area that A1 blocks and A0 left free is where a chip routed against A0's
    # abstract can short to the respin's metal. Only metal and cut layers
    # carry the chip's wires; the implant layers of the thresholds used are
    # obstructed too, and a speed grade may use one more.
    for layer in sorted(set(old_obstructions) | set(new_obstructions)):
        before, after = set(old_obstructions.get(layer, [])), set(new_obstructions.get(layer, []))
        if before == after:
            continue
        if not re.match(r"^[MV]\d+$", layer):
            findings.say(f"  note: obstructions on {layer}, not a routing layer, differ "
                         f"({len(before)} shapes in A0, {len(after)} in {label})")
            continue
        both = union_area(list(before | after))
        newly = (both - union_area(list(before))) / 1e6
        freed = (both - union_area(list(after))) / 1e6
        findings.fail(section, f"obstructions on {layer}: {len(before - after)} shapes of A0 gone, "
                               f"{len(after - before)} new; {label} blocks {newly:.4f} um2 that A0 left free "
                               f"and frees {freed:.4f} um2")
    findings.say(f"  Obstructions compared on {len(set(old_obstructions) | set(new_obstructions))} layers")


def compare_models(corner, old_path, new_path, tolerance, findings):
    section = f"Liberty A1 {corner}"
    try:
        old, new = Model(old_path), Model(new_path)
    except (OSError, ValueError) as error:
        findings.fail(section, str(error))
        return
    if old.pins != new.pins:
        findings.fail(section, "pins or directions differ")
    worst = {}
    for key in sorted(set(old.arcs) | set(new.arcs)):
        if key not in new.arcs or key not in old.arcs:
            findings.fail(section, f"arc {' '.join(key)} only in {'A0' if key in old.arcs else 'A1'}")
            continue
        if len(old.arcs[key]) != len(new.arcs[key]):
            findings.fail(section, f"arc {' '.join(key)} has {len(new.arcs[key])} tables, A0 "
                                   f"{len(old.arcs[key])}")
            continue
        for old_table, new_table in zip(old.arcs[key], new.arcs[key]):
            difference, first, second = table_difference(old_table, new_table)
            group = (group_name(key[0]), key[2])
            if group not in worst or abs(difference) > abs(worst[group][0]):
                worst[group] = (difference, key, first, second)
            if abs(difference) > tolerance:
                findings.fail(section, f"{key[0]} {key[2]} {key[3]} {key[4]} to {key[1] or '-'} differs by "
                                       f"{difference:.2f} ps at ({first:g}, {second:g})")
    findings.say(f"  {corner}: {sum(len(tables) for tables in old.arcs.values())} tables compared; "
                 "largest difference by group:")
    for (group, timing_type), (difference, key, first, second) in sorted(worst.items()):
        if abs(difference) >= 0.005:
            findings.say(f"    {group:<22}{timing_type:<20}{difference:>8.2f} ps  {key[0]} {key[3]} {key[4]}")
    if not worst:
        findings.fail(section, "no arc compared")


def compare_netlists(old_views, new_views, cell_lefs, findings):
    section = "netlist A1"
    try:
        old = Netlist(os.path.join(old_views, "vtu.v"))
        new = Netlist(os.path.join(new_views, "vtu.v"))
    except (OSError, ValueError) as error:
        findings.fail(section, str(error))
        return
    if old.ports != new.ports:
        findings.fail(section, "ports differ")
    if old.assigns != new.assigns:
        findings.fail(section, f"assign statements differ ({len(old.assigns ^ new.assigns)})")

    old_spares = read_spares(os.path.join(old_views, "vtu_spares.csv"), findings, "A0")
    new_spares = read_spares(os.path.join(new_views, "vtu_spares.csv"), findings, "A1")
    named = {name for name in new.instances if SPARE_NAME.match(name)}
    if set(new_spares) != named:
        findings.fail("spares", f"the A1 map lists {len(new_spares)} spares, the netlist names {len(named)}")
    for name in sorted(set(old_spares) | set(new_spares)):
        before, after = old_spares.get(name), new_spares.get(name)
        if not before or not after:
            findings.fail("spares", f"{name} is in one spare map only")
        elif (before["type"], before["x_um"], before["y_um"]) != (after["type"], after["x_um"], after["y_um"]):
            findings.fail("spares", f"{name} changed type or place")
    spares = named & set(new_spares)

    for name in sorted(set(old.instances) - set(new.instances)):
        findings.fail(section, f"instance {name} removed")
    for name in sorted(set(new.instances) - set(old.instances)):
        findings.fail(section, f"instance {name} added")

    directions = cell_pin_directions(cell_lefs)
    drivers = defaultdict(set)
    for name, (cell, pins) in new.instances.items():
        for pin, net in pins.items():
            if directions.get((cell, pin)) == "OUTPUT":
                drivers[net].add(name)

    changed = []
    for name in sorted(set(old.instances) & set(new.instances)):
        old_cell, old_pins = old.instances[name]
        new_cell, new_pins = new.instances[name]
        if old_cell != new_cell:
            findings.fail(section, f"instance {name} is {new_cell}, was {old_cell}")
            continue
        pins = sorted(pin for pin in set(old_pins) | set(new_pins) if old_pins.get(pin) != new_pins.get(pin))
        if pins:
            changed.append((name, new_cell, pins, old_pins, new_pins))

    findings.say(f"  Instances whose connections differ: {len(changed)} "
                 f"({len(old.instances)} instances, {len(spares)} spares)")
    findings.say(f"  {'Instance':<44}{'Cell':<22}{'Pin':<5}{'A0 net':<24}{'A1 net':<28}Kind")
    for name, cell, pins, old_pins, new_pins in changed:
        for pin in pins:
            net = new_pins.get(pin, "")
            if name in spares:
                kind = "spare"
            elif net and drivers.get(net) and drivers[net] <= spares:
                kind = "load of " + ",".join(sorted(drivers[net]))
            else:
                kind = "NOT A SPARE"
                findings.fail(section, f"{name} ({cell}) pin {pin} moved from {old_pins.get(pin, '-')} to "
                                       f"{net or '-'}, which no spare drives")
            findings.say(f"  {name:<44}{cell:<22}{pin:<5}{old_pins.get(pin, '-'):<24}{net or '-':<28}{kind}")


def command_compare(arguments):
    # A speed grade shares A0's abstract alone: its timing and netlist are
    # its own.
    label = arguments.label
    findings = Findings()
    findings.say(f"A0 views: {os.path.abspath(arguments.a0)}")
    findings.say(f"{label} views: {os.path.abspath(arguments.a1)}")
    if not arguments.abstract_only:
        findings.say(f"Tolerance on Liberty tables: {arguments.tolerance} ps")
    findings.say()
    for owner, views in (("A0", arguments.a0), (label, arguments.a1)):
        for name in VIEW_FILES + [f"vtu_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]:
            path = os.path.join(views, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                findings.fail("files", f"{owner} {name} missing or empty")

    abstracts = []
    for folder, name in (("a0", "A0"), ("a1", label)):
        work = os.path.join(arguments.work, folder)
        records = read_result(os.path.join(work, "lef.txt"), findings, f"LEF {name}")
        log_summary(work, "lef", findings)
        if records:
            try:
                netlist = Netlist(os.path.join(arguments.a0 if folder == "a0" else arguments.a1, "vtu.v"))
            except (OSError, ValueError) as error:
                findings.fail(f"netlist {name}", str(error))
                continue
            abstract = check_abstract(records, netlist.port_bits(), Findings())
            if abstract is None:
                findings.fail(f"LEF {name}", "the session gave an empty abstract")
            else:
                abstracts.append(abstract)
    findings.say("Abstract:")
    if len(abstracts) == 2:
        compare_abstracts(abstracts[0], abstracts[1], findings, label)
    findings.say()
    if arguments.abstract_only:
        return findings.finish(f"check-views-{label}", arguments.report, arguments.work)

    findings.say("Liberty:")
    for corner in CORNERS:
        compare_models(corner, os.path.join(arguments.a0, f"vtu_{corner}.lib"),
                       os.path.join(arguments.a1, f"vtu_{corner}.lib"), arguments.tolerance, findings)
    findings.say()
    if arguments.models_only:
        return findings.finish(f"check-views-{label}-models", arguments.report, arguments.work)

    findings.say("Netlist:")
    compare_netlists(arguments.a0, arguments.a1, arguments.cell_lefs, findings)
    return findings.finish("check-views-a1", arguments.report, arguments.work)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    prepare = commands.add_parser("prepare")
    prepare.add_argument("--views", required=True)
    prepare.add_argument("--work", required=True)

    report = commands.add_parser("report")
    report.add_argument("--views", required=True)
    report.add_argument("--work", required=True)
    report.add_argument("--report", required=True)
    report.add_argument("--slew", type=float, required=True)
    report.add_argument("--load", type=float, required=True)
    report.add_argument("--optimistic", type=float, required=True)
    report.add_argument("--pessimistic", type=float, required=True)

    compare = commands.add_parser("compare")
    compare.add_argument("--a0", required=True)
    compare.add_argument("--a1", required=True)
    compare.add_argument("--work", required=True)
    compare.add_argument("--report", required=True)
    compare.add_argument("--tolerance", type=float, required=True)
    compare.add_argument("--cell-lefs", nargs="+", required=True)
    compare.add_argument("--label", default="A1")
    compare.add_argument("--abstract-only", action="store_true")
    compare.add_argument("--models-only", action="store_true",
                         help="abstract and Liberty, no netlist: for a version with a netlist of its own")

    arguments = parser.parse_args()
    handler = {"prepare": command_prepare, "report": command_report, "compare": command_compare}
    try:
        return handler[arguments.command](arguments)
    except Exception as error:
        traceback.print_exc()
        print(f"FAIL: {arguments.command}: the check stopped on {type(error).__name__}: {error}")
        print(f"check-views {arguments.command}: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
