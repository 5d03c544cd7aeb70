#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_origin.py    Workload power by origin and by unit
# ---------------------------------------------------------------------------

import argparse
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

MACRO_CLOCKS = {"clk", "rclk", "wclk"}
MACRO_ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
ROW_FIELDS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Cells that the layout adds, by the names that its steps give them
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|sram_clk|axi_clk_delay_|cts_)")
HOLD_NAMES = re.compile(r"^(hold|holdbuf)")
REPAIR_NAMES = re.compile(r"^(rebuffer|split|wire|max_cap|max_length|place|gain|repeater|input|output|buffer|inv_)")
SPARE_NAMES = re.compile(r"^spare_")


class Unreadable(Exception):
    pass


def read_instances(path):
    if not path.is_file():
        raise Unreadable(f"no {path}")
    rows = []
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ROW_FIELDS:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(ROW_FIELDS):
                raise Unreadable(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Unreadable(f"{path}:{number}: not a number") from None
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


def read_activity(path):
    if not path.is_file():
        raise Unreadable(f"no {path}")
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = ACTIVITY.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("set "):
            raise Unreadable(f"{path}:{number}: unparsed activity line")
    if not activity:
        raise Unreadable(f"{path}: no activity")
    return activity


def clock_pin_energy(lib):
    """Energy of one rising and one falling clock edge of each macro clock pin, in J"""
    opener = gzip.open if lib.suffix == ".gz" else open
    with opener(lib, "rt") as handle:
        text = handle.read()
    energies = {}
    for pin in MACRO_CLOCKS:
        block = re.search(r"pin\s*\(\s*" + pin + r"\s*\)\s*\{(.*?)\n\s*pin\s*\(", text, re.S)
        if not block:
            continue
        rise = re.search(r"rise_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([\d.]+)", block.group(1))
        fall = re.search(r"fall_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([\d.]+)", block.group(1))
        if not rise or not fall:
            raise Unreadable(f"{lib}: no clock energy on pin {pin}")
        energies[pin] = (float(rise.group(1)) * 1e-12, float(fall.group(1)) * 1e-12)
    if not energies:
        raise Unreadable(f"{lib}: no macro clock pin")
    return energies


def origin(name, cell, macros):
    if cell in macros:
        return "macro"
    if cell.startswith("ICG") or CLOCK_NAMES.match(name):
        return "clock tree"
    if SPARE_NAMES.match(name):
        return "spares"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "registers"
    if HOLD_NAMES.match(name):
        return "hold buffers"
    return "logic"


def unit(name):
    head = name.split(".", 1)[0]
    return head if "." in name and head.startswith("u_") else "(no unit name)"


def macro_power(path):
    """[power] macro_mw of a limits file, or of the file that it includes."""
    seen = []
    while path not in seen:
        seen.append(path)
        limits = tomllib.loads(path.read_text())
        fixed = limits.get("power", {}).get("macro_mw", {})
        if fixed:
            return fixed
        if "include" not in limits:
            break
        path = Path(limits["include"])
    raise Unreadable(f"{seen[0]}: no [power] macro_mw" + (f", nor in {', '.join(map(str, seen[1:]))}" if seen[1:] else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="folder of a sign-off run with power and activity")
    parser.add_argument("--limits", type=Path, required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--lib-dir", type=Path, required=True, help="folder of the macros' Liberty files")
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    try:
        rows = read_instances(arguments.run / "power" / "instances.tsv")
        activity = read_activity(arguments.run / "activity" / "activity.tcl")
        fixed = macro_power(arguments.limits)
        energies = {cell: clock_pin_energy(arguments.lib_dir / f"{cell}.lib") for cell in fixed}
        report = json.loads((arguments.run / "report.json").read_text())
        total = report.get("figures", {}).get("power_mw")
        if not isinstance(total, (int, float)):
            raise Unreadable("report.json: no figure power_mw")
        clock_rate = activity.get("clk")
        if clock_rate is None:
            raise Unreadable("no activity of clk")
    except (Unreadable, OSError, ValueError) as error:
        print(f"power-origin: FAIL: {error}")
        return 1

    origins = {}
    units = {}
    ports = []
    clock_pins = {}
    macro_count = 0
    for name, cell, internal, switching, leakage, _ in rows:
        kind = origin(name, cell, fixed)
        group = unit(name)
        if kind == "macro":
            macro_count += 1
            clock = 0.0
            for pin, (rise, fall) in energies[cell].items():
                key = f"{name}.{pin}"
                if key not in activity:
                    print(f"power-origin: FAIL: no activity of {key}")
                    return 1
                rate = activity[key][0]
                clock += rate / 2 * (rise + fall)
                enable = activity.get(f"{name}.{MACRO_ENABLES[pin]}")
                if enable is None:
                    print(f"power-origin: FAIL: no activity of {name}.{MACRO_ENABLES[pin]}")
                    return 1
                ports.append((name, pin, enable[1], rate / clock_rate[0], rate / 2 * (rise + fall)))
                clock_pins[pin] = clock_pins.get(pin, 0.0) + rate / 2 * (rise + fall)
            parts = {"macro clock pins": clock, "macro other pins": internal - clock + switching,
                     "macro leakage": leakage, "macro fixed": fixed[cell] * 1e-3}
        else:
            parts = {kind: internal + switching, "cell leakage": leakage}
        for key, value in parts.items():
            origins[key] = origins.get(key, 0.0) + value
            units.setdefault(group, {}).setdefault(key, 0.0)
            units[group][key] += value
    if macro_count == 0:
        print("power-origin: FAIL: no macro in the instance table")
        return 1

    summed = sum(origins.values()) * 1e3
    lines = [f"Power by origin, mode func, workload run, from {arguments.run}", ""]
    lines.append(f"{'Origin':<20} {'mW':>8} {'Share':>7}")
    order = ["macro clock pins", "macro other pins", "macro leakage", "macro fixed", "clock tree",
             "registers", "logic", "hold buffers", "spares", "cell leakage"]
    for key in order:
        value = origins.get(key, 0.0) * 1e3
        lines.append(f"{key:<20} {value:8.2f} {100 * value / summed:6.1f}%")
    lines.append(f"{'sum':<20} {summed:8.2f}")
    lines.append(f"{'sign-off power_mw':<20} {total:8.2f}")
    lines.append("")
    lines.append("Macro clock pins by port, mW")
    for pin, label in (("rclk", "read clocks"), ("wclk", "write clocks"), ("clk", "single-port clocks")):
        if pin in clock_pins:
            lines.append(f"{label + ' (' + pin + ')':<26} {clock_pins[pin] * 1e3:8.2f}")
    lines.append("")
    lines.append("Power by unit, mW. Synthesized gates and the cells of the layout steps carry no unit name.")
    kinds = ["clock tree", "registers", "logic", "hold buffers", "spares", "cell leakage"]
    lines.append(f"{'Unit':<16}" + "".join(f"{kind:>14}" for kind in kinds) + f"{'macros':>10}")
    for group in sorted(units):
        values = units[group]
        macros = sum(value for key, value in values.items() if key.startswith("macro"))
        lines.append(f"{group:<16}" + "".join(f"{values.get(kind, 0.0) * 1e3:14.3f}" for kind in kinds)
                     + f"{macros * 1e3:10.2f}")
    lines.append("")
    lines.append("Macro ports: enabled share of the run's time, clock edges as a share of clk's, clock pin power")
    lines.append(f"{'Macro':<52} {'Clock':<6} {'Enabled':>8} {'Edges':>8} {'mW':>7}")
    for name, pin, enabled, edges, power in ports:
        lines.append(f"{name:<52} {pin:<6} {100 * enabled:7.2f}% {100 * edges:7.2f}% {power * 1e3:7.3f}")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)
    print(text, end="")

    # The origins must add up to the sign-off figure
    if abs(summed - total) > 0.005 * total:
        print(f"power-origin: FAIL: origins add up to {summed:.2f} mW, sign-off gives {total:.2f} mW")
        return 1
    print("power-origin: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
