#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py    Placed design against the floorplan and scan targets
# ---------------------------------------------------------------------------
"""Check a placed DEF and the flow settings against the floorplan targets.

Usage:
    check_floorplan.py --def PLACED.def --config flow/config.mk [--config MORE.mk ...] [--reset-sync FILE]
                       [--level NAME --pending signoff/pending]
    check_floorplan.py --cases tests/cases

A failing item that signoff/pending lists as floorplan.NAME.ITEM is open, not
failed, and the check ends OPEN. A listed item that passes fails the check,
since its row must then be removed.
"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

ASPECT_TOLERANCE = 0.15
UTILIZATION_TOLERANCE = 3.0
SPARE_MIN_SHARE = 2.0
SLVT_MAX_SHARE = 25.0
SPARE_SQUARE = 25.0
SPARE_STEP = 5.0
SCAN_CHAINS = 17
SCAN_CHAIN_LIMIT = 820
DEF_ORIENTS = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE_KINDS = {
    "sdfh": "SDFHx1",
    "nand2": "NAND2x1",
    "nor2": "NOR2x1",
    "inv": "INVx1",
    "ao22": "AO22x1",
    "buf": "BUFx2",
}
PIN_EDGES = [
    (re.compile(r"^(desc|trim)_"), "west"),
    (re.compile(r"^seg_"), "east"),
    (re.compile(r"^ptw_"), "north"),
    (re.compile(r"^(axi_|scan_|clk$|rst_n$)"), "south"),
]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

def read_settings(path):
    """Variables of a make file and the files it includes from its folder."""
    settings = {}
    folder = os.path.dirname(os.path.abspath(path))
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        include = re.match(r"^-?include\s+(.*)$", line)
        if include:
            for name in include.group(1).split():
                name = os.path.join(folder, os.path.basename(name))
                if os.path.exists(name):
                    settings.update(read_settings(name))
            continue
        match = re.match(r"^(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


# ---------------------------------------------------------------------------
# LEF: sizes, classes and pin directions
# ---------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.directions = {}


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        pin = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and master is None:
                    site = words[1]
                elif words[0] == "SIZE" and master is None and site:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    master.block = words[1] == "BLOCK"
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master.directions[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters, sites


def platform_lefs():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    return [os.path.join(folder, name) for name in sorted(os.listdir(folder)) if name.endswith(".lef")]


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wires = {}
        self.blockages = []


def unescape(name):
    return name.replace("\\", "")


def read_def(path, sites):
    design = Design()
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)

    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if match:
        design.units = float(match.group(1))
    scale = 1.0 / design.units

    match = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if match:
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
        xs = [x * scale for x, _ in points]
        ys = [y * scale for _, y in points]
        design.die = (min(xs), min(ys), max(xs), max(ys))

    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        site_width, site_height = sites[site]
        x, y = int(x) * scale, int(y) * scale
        design.rows.append((x, y, x + int(count_x) * site_width, y + int(count_y) * site_height))

    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name, master = unescape(words[1]), words[2]
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
            if place:
                status, x, y, orient = place.groups()
                design.components[name] = (master, int(x) * scale, int(y) * scale, orient, status)
            else:
                design.components[name] = (master, None, None, None, "UNPLACED")

    section = re.search(r"\nPINS\s+\d+\s*;(.*?)\nEND PINS", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = unescape(words[1])
            if re.search(r"\+\s*USE\s+(POWER|GROUND)", entry):
                continue
            place = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            net = re.search(r"\+\s*NET\s+(\S+)", entry)
            design.pins[name] = (
                (int(place.group(2)) * scale, int(place.group(3)) * scale) if place else None,
                unescape(net.group(1)) if net else name,
            )

    section = re.search(r"\nNETS\s+\d+\s*;(.*?)\nEND NETS", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = unescape(words[1])
            head = entry.split("+", 1)[0]
            design.nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", entry))
            if layers:
                design.wires[name] = layers

    section = re.search(r"\nBLOCKAGES\s+\d+\s*;(.*?)\nEND BLOCKAGES", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" not in entry:
                continue
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if rect:
                x0, y0, x1, y1 = (int(value) * scale for value in rect.groups())
                design.blockages.append(((x0, y0, x1, y1), "SOFT" in entry))
    return design


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def box_of(design, masters, name):
    master, x, y, orient, _ = design.components[name]
    cell = masters[master]
    if orient in ("W", "E", "FW", "FE"):
        return (x, y, x + cell.height, y + cell.width)
    return (x, y, x + cell.width, y + cell.height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def macros_of(design, masters):
    return sorted(name for name, (master, *_rest) in design.components.items()
                  if master in masters and masters[master].block)


def channels_of(design, masters, width):
    """Pin channels: gaps of about the set width between a macro with its
    pins on the right (MY, or R180 where a row is turned over) and one with
    its pins on the left (R0, or MX) to its right in the same row."""
    facing = {"FN": "N", "S": "FS"}
    boxes = {name: box_of(design, masters, name) for name in macros_of(design, masters)}
    channels = []
    for left, left_box in boxes.items():
        if design.components[left][3] not in facing:
            continue
        for right, right_box in boxes.items():
            gap = right_box[0] - left_box[2]
            if design.components[right][3] == facing[design.components[left][3]] \
                    and abs(right_box[1] - left_box[1]) < 0.01 and abs(gap - width) < 0.5:
                top = min(left_box[3], right_box[3])
                channels.append((left_box[2], left_box[1], right_box[0], top))
    return channels


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    def __init__(self, listed=()):
        self.failures = []
        self.open = []
        self.listed = set(listed)

    def result(self, check, passed, text):
        if not passed and check in self.listed:
            print(f"OPEN {check:17s} {text} (listed in signoff/pending)")
            self.open.append(check)
        else:
            print(f"{'PASS' if passed else 'FAIL'} {check:17s} {text}")
            if not passed:
                self.failures.append(check)
            elif check in self.listed:
                print(f"FAIL pending          {check} passes but signoff/pending lists it")
                self.failures.append("pending")


def read_pending(path, level):
    """Items of this check and level that the pending list holds."""
    items = []
    prefix = f"floorplan.{level}."
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#") and fields[0].startswith(prefix):
                items.append(fields[0][len(prefix):])
    return items


def logic_cells(design, masters):
    return [name for name, (master, *_rest) in design.components.items()
            if master in masters and not masters[master].block and not PHYSICAL_ONLY.match(master)]


def check_utilization(design, masters, settings, report):
    core = core_of(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(masters[design.components[name][0]].width * masters[design.components[name][0]].height
                     for name in macros_of(design, masters))
    channel = float(settings.get("MACRO_CHANNEL", "8"))
    channel_area = sum((c[2] - c[0]) * (c[3] - c[1]) for c in channels_of(design, masters, channel))
    cell_area = sum(masters[design.components[name][0]].width * masters[design.components[name][0]].height
                    for name in logic_cells(design, masters))
    free = core_area - macro_area - channel_area
    utilization = 100.0 * cell_area / free if free > 0 else float("inf")
    target = float(settings.get("CORE_UTILIZATION_FREE", "52"))
    report.result("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.1f}% = {cell_area:.0f} / ({core_area:.0f} - {macro_area:.0f} macros"
                  f" - {channel_area:.0f} channels) um2, target {target:.0f}% +- {UTILIZATION_TOLERANCE:.0f}")


def core_of(design):
    if not design.rows:
        return design.die
    return (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[3] for r in design.rows))


def check_aspect(design, settings, report):
    core = core_of(design)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height if height > 0 else float("inf")
    target = float(settings.get("CORE_ASPECT", "2.5"))
    report.result("aspect", abs(aspect - target) <= ASPECT_TOLERANCE,
                  f"core {width:.2f} x {height:.2f} um, {aspect:.2f}:1, target {target}:1")


def check_keepouts(design, masters, settings, report):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    macros = macros_of(design, masters)
    core = core_of(design)
    problems = []
    boxes = {name: box_of(design, masters, name) for name in macros}
    for name, box in boxes.items():
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            problems.append(f"{name} leaves the core")
    for first in macros:
        for second in macros:
            if first < second and overlap(boxes[first], boxes[second]) > 0:
                problems.append(f"{first} overlaps {second}")
    zones = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in boxes.values()]
    for name in logic_cells(design, masters):
        if design.components[name][1] is None:
            continue
        box = box_of(design, masters, name)
        for zone in zones:
            if overlap(box, zone) > 1e-6:
                problems.append(f"{name} lies in a macro keep-out")
                break
    channel = float(settings.get("MACRO_CHANNEL", "8"))
    channels = channels_of(design, masters, channel)
    soft = [box for box, is_soft in design.blockages if is_soft]
    for box in channels:
        covered = sum(overlap(box, blockage) for blockage in soft)
        if covered < 0.9 * (box[2] - box[0]) * (box[3] - box[1]):
            problems.append("pin channel at x %.1f y %.1f has no soft blockage" % (box[0], box[1]))
    expected = len(macros) // 2
    if len(channels) != expected:
        problems.append(f"{len(channels)} pin channels for {len(macros)} macros")
    report.result("keep-outs", not problems,
                  f"{len(macros)} macros, {len(channels)} pin channels" + "".join(f"; {p}" for p in problems[:5]))


def check_orientation(design, masters, settings, report):
    allowed = settings.get("MACRO_ORIENTS", "R0 MY").split()
    wrong = [f"{name} {design.components[name][3]}" for name in macros_of(design, masters)
             if design.components[name][3] not in {DEF_ORIENTS.get(orient) for orient in allowed}]
    report.result("macro-orient", not wrong, f"{' and '.join(allowed)} only" + "".join(f"; {w}" for w in wrong[:5]))


def check_pins(design, report):
    die = design.die
    wrong = []
    for name, (place, _net) in sorted(design.pins.items()):
        edge_wanted = next((edge for pattern, edge in PIN_EDGES if pattern.match(name)), None)
        if edge_wanted is None:
            wrong.append(f"{name} belongs to no interface")
            continue
        if place is None:
            wrong.append(f"{name} is not placed")
            continue
        x, y = place
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        if edge != edge_wanted:
            wrong.append(f"{name} on the {edge} edge")
    report.result("pin-sides", not wrong, f"{len(design.pins)} pins" + "".join(f"; {w}" for w in wrong[:5]))


def check_layers(design, settings, report):
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    clock_low = settings.get("MIN_CLK_ROUTING_LAYER", low)
    problems = []
    if low != "M2":
        problems.append(f"lowest signal layer {low or 'unset'}")
    if high != "M7":
        problems.append(f"top signal layer {high or 'unset'}")
    if clock_low not in LAYER_ORDER or LAYER_ORDER.index(clock_low) < 1:
        problems.append(f"lowest clock layer {clock_low}")
    for net, layers in design.wires.items():
        bad = [layer for layer in layers if layer == "M1" or
               (layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7"))]
        if bad:
            problems.append(f"net {net} on {' '.join(sorted(bad))}")
            if len(problems) > 5:
                break
    report.result("routing-layers", not problems,
                  f"signals on {low} to {high}, {len(design.wires)} routed nets" + "".join(f"; {p}" for p in problems))


def trace_clock(design, masters, drivers, pin_net, inst):
    """The clock port behind a flop's clock pin, through single-input cells."""
    net = pin_net.get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        for node, pin in design.nets.get(net, []):
            if node == "PIN":
                return pin
        driver = drivers.get(net)
        if driver is None:
            return None
        cell, _pin = driver
        net = pin_net.get((cell, "CLK")) or pin_net.get((cell, "A"))
    return None


def check_scan(design, masters, settings, reset_sync, report):
    # The flow may aim below the specification's limit, never above it.
    limit = min(int(settings.get("SCAN_CHAIN_MAX", SCAN_CHAIN_LIMIT)), SCAN_CHAIN_LIMIT)
    pin_net = {}
    drivers = {}
    for net, nodes in design.nets.items():
        for node, pin in nodes:
            if node == "PIN":
                continue
            pin_net[(node, pin)] = net
            master = design.components.get(node, (None,))[0]
            if master in masters and masters[master].directions.get(pin) == "OUTPUT":
                drivers[net] = (node, pin)

    # Buffers and inverters: cells of one input and one output
    repeaters = {}
    for name, master in masters.items():
        inputs = [pin for pin, way in master.directions.items() if way == "INPUT" and pin not in ("VDD", "VSS")]
        outputs = [pin for pin, way in master.directions.items() if way == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1 and not master.block:
            repeaters[name] = (inputs[0], outputs[0])

    def follow(net):
        """Scan inputs and ports that a net reaches, through buffers and inverters."""
        flops, ports, seen, queue = [], [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for node, pin in design.nets.get(current, []):
                if node == "PIN":
                    ports.append(pin)
                    continue
                master = design.components.get(node, ("",))[0]
                if pin == "SI":
                    flops.append(node)
                elif master in repeaters and pin == repeaters[master][0]:
                    queue.append(pin_net.get((node, repeaters[master][1])))
        return flops, ports

    flops = {name for name, (master, *_rest) in design.components.items() if master.startswith("SDFH")}
    if not flops:
        report.result("scan-chains", True, "no scan flops yet")
        return
    problems = []
    chained = set()
    chains = 0
    for index in range(SCAN_CHAINS):
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if port_in not in design.pins:
            problems.append(f"no port {port_in}")
            continue
        members = []
        net = design.pins[port_in][1]
        while True:
            following, ports = follow(net)
            following = [flop for flop in following if flop != (members[-1] if members else None)]
            if len(following) != 1:
                if port_out not in ports or following:
                    problems.append(f"chain {index} breaks after {len(members)} flops")
                break
            flop = following[0]
            if flop in chained or flop in members:
                problems.append(f"chain {index} loops at {flop}")
                break
            members.append(flop)
            net = pin_net.get((flop, "QN"))
        if not members:
            continue
        chains += 1
        chained.update(members)
        # Clock domains along the chain, a run each: the core chains hold
        # core flops alone, and the last chain core flops and then every
        # AXI-domain flop, so that it crosses once.
        runs = []
        for flop in members:
            clock = trace_clock(design, masters, drivers, pin_net, flop)
            if not runs or runs[-1] != clock:
                runs.append(clock)
        wanted = ["clk", "axi_clk"] if index == SCAN_CHAINS - 1 else ["clk"]
        if runs != wanted:
            problems.append(f"chain {index} is clocked by {' then '.join(str(r) for r in runs)},"
                            f" not {' then '.join(wanted)}")
        if len(members) > limit:
            problems.append(f"chain {index} has {len(members)} flops")
        for flop in members:
            if any(flop.startswith(prefix + "/") or flop.startswith(prefix + ".") for prefix in reset_sync or []):
                problems.append(f"synchronizer flop {flop} is in chain {index}")
    # A list that was asked for and came empty would let every synchronizer pass.
    if reset_sync is not None and not reset_sync:
        problems.append("the list of reset synchronizers is empty or missing")
    missing = sorted(flops - chained)
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {missing[0]}")
    report.result("scan-chains", not problems and chains == SCAN_CHAINS,
                  f"{chains} chains, {len(chained)} flops, at most {limit} a chain"
                  + "".join(f"; {p}" for p in problems[:5]))


def spare_kind(name, master):
    match = re.match(r"^spare_\d+_([a-z]+\d*)$", name)
    if match and match.group(1) in SPARE_KINDS and master.startswith(SPARE_KINDS[match.group(1)]):
        return match.group(1)
    return None


def check_spares(design, masters, report):
    cells = logic_cells(design, masters)
    spares = defaultdict(list)
    for name in cells:
        master, x, y, *_rest = design.components[name]
        kind = spare_kind(name, master)
        if kind and x is not None:
            spares[kind].append((x, y))
    count = sum(len(v) for v in spares.values())
    share = 100.0 * count / len(cells) if cells else 0.0
    report.result("spare-count", share >= SPARE_MIN_SHARE and len(spares) == len(SPARE_KINDS),
                  f"{count} spares in {len(cells)} instances, {share:.2f}% (at least {SPARE_MIN_SHARE:.0f}%),"
                  f" {len(spares)} of {len(SPARE_KINDS)} kinds")

    # Every square of standard-cell area, at least half rows, holds a spare of each kind.
    core = core_of(design)
    empty = []
    y = core[1]
    while y + SPARE_SQUARE <= core[3] + 1e-6:
        x = core[0]
        while x + SPARE_SQUARE <= core[2] + 1e-6:
            square = (x, y, x + SPARE_SQUARE, y + SPARE_SQUARE)
            rows = sum(overlap(square, row) for row in design.rows)
            if rows >= 0.5 * SPARE_SQUARE * SPARE_SQUARE:
                for kind in SPARE_KINDS:
                    if not any(square[0] <= px < square[2] and square[1] <= py < square[3] for px, py in spares[kind]):
                        empty.append(f"{kind} missing at ({x:.0f}, {y:.0f})")
                        break
            x += SPARE_STEP
        y += SPARE_STEP
    report.result("spare-spacing", not empty,
                  f"{SPARE_SQUARE:.0f} um squares, {SPARE_STEP:.0f} um steps" + "".join(f"; {e}" for e in empty[:5]))


def check_slvt(design, masters, report):
    cells = logic_cells(design, masters)
    slvt = sum(1 for name in cells if design.components[name][0].endswith("_SL"))
    share = 100.0 * slvt / len(cells) if cells else 0.0
    report.result("slvt-share", share <= SLVT_MAX_SHARE,
                  f"{slvt} of {len(cells)} instances, {share:.1f}% (at most {SLVT_MAX_SHARE:.0f}%)")


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def run(def_path, config_paths, reset_sync_path, listed=()):
    settings = {}
    for path in config_paths:
        settings.update(read_settings(path))
    masters, sites = read_lefs(platform_lefs())
    design = read_def(def_path, sites)
    reset_sync = None
    if reset_sync_path:
        reset_sync = []
        if os.path.exists(reset_sync_path):
            with open(reset_sync_path) as handle:
                reset_sync = handle.read().split()
    unknown = sorted({c[0] for c in design.components.values() if c[0] not in masters})
    report = Report(listed)
    if design.die is None or unknown:
        report.result("read", False, f"{def_path}: die {'found' if design.die else 'missing'},"
                      f" unknown cells {' '.join(unknown[:5])}")
        return report
    check_utilization(design, masters, settings, report)
    check_aspect(design, settings, report)
    check_keepouts(design, masters, settings, report)
    check_orientation(design, masters, settings, report)
    check_pins(design, report)
    check_layers(design, settings, report)
    check_scan(design, masters, settings, reset_sync, report)
    check_spares(design, masters, report)
    check_slvt(design, masters, report)
    return report


def run_cases(folder):
    """Each case is a DEF that must fail the check named on its first line
    ('# fails: CHECK'), with the settings of the .mk file beside it."""
    missed = []
    cases = sorted(name for name in os.listdir(folder) if name.endswith(".def"))
    for name in cases:
        path = os.path.join(folder, name)
        with open(path) as handle:
            match = re.match(r"#\s*fails:\s*(\S+)", handle.readline())
        if not match:
            missed.append(f"{name} names no check")
            continue
        print(f"--- {name}: must fail {match.group(1)}")
        config = os.path.splitext(path)[0] + ".mk"
        pending = os.path.splitext(path)[0] + ".pending"
        listed = read_pending(pending, "case") if os.path.exists(pending) else ()
        report = run(path, [config], None, listed)
        if match.group(1) not in report.failures:
            missed.append(f"{name} did not fail {match.group(1)}")
    print()
    for text in missed:
        print(f"CASE MISSED {text}")
    print(f"{len(cases) - len(missed)} of {len(cases)} cases failed as they must")
    return 1 if missed or not cases else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--config", action="append", help="settings; a later file overrides an earlier one")
    parser.add_argument("--reset-sync")
    parser.add_argument("--cases")
    parser.add_argument("--level", help="the level's name in signoff/pending")
    parser.add_argument("--pending", help="the pending list")
    args = parser.parse_args()
    if args.cases:
        return run_cases(args.cases)
    if not args.def_path or not args.config:
        parser.error("--def and --config are needed")
    for path in [args.def_path] + args.config:
        if not os.path.exists(path):
            print(f"FAIL read              {path} is missing")
            return 1
    if bool(args.level) != bool(args.pending):
        parser.error("--level and --pending go together")
    listed = ()
    if args.pending:
        if not os.path.exists(args.pending):
            print(f"FAIL read              {args.pending} is missing")
            return 1
        listed = read_pending(args.pending, args.level)
    report = run(args.def_path, args.config, args.reset_sync, listed)
    if report.failures:
        print("FLOORPLAN CHECK FAIL: " + " ".join(report.failures))
    elif report.open:
        print("FLOORPLAN CHECK OPEN: " + " ".join(report.open) + " (listed in signoff/pending)")
    else:
        print("FLOORPLAN CHECK PASS")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
