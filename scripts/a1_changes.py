#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# a1_changes.py    Connections and spares that a respin changed
# ---------------------------------------------------------------------------
"""Compare a released layout's DEF with its respin's and report each net
whose connections changed, with its routed length and the respin's setup
slack from the change's log, and the spares used and left per square.

    a1_changes.py --base DEF --respin DEF --spares CSV --eco-log LOG --report OUT
"""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path):
    """Connections and routed length (um) of every net of a DEF."""
    units = None
    nets = {}
    lengths = {}
    inside = False
    name = None
    text = ""

    def finish():
        pins = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0]))
        nets[name] = pins
        total = 0.0
        routed = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
        for path_text in re.split(r"\bNEW\b", routed):
            last = None
            for x_text, y_text in POINT.findall(path_text):
                x = last[0] if x_text == "*" else int(x_text)
                y = last[1] if y_text == "*" else int(y_text)
                if last is not None:
                    total += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
        lengths[name] = total / units

    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                if name is not None:
                    finish()
                break
            elif inside:
                stripped = line.strip()
                if stripped.startswith("- "):
                    if name is not None:
                        finish()
                    name = stripped.split()[1]
                    text = stripped[2 + len(name):]
                else:
                    text += " " + stripped
    if units is None or not inside:
        sys.exit(f"{path}: no units or no nets")
    return nets, lengths


def read_slack(log):
    """Setup slack (ps) of each net after the change, from its log."""
    slack = {}
    section = False
    for line in Path(log).read_text().splitlines():
        if line.startswith("A1 nets, A1:"):
            section = True
            continue
        if section:
            fields = line.split()
            if len(fields) == 2 and line.startswith("  "):
                slack[fields[0]] = fields[1]
            elif fields:
                section = False
    if not slack:
        sys.exit(f"{log}: no slack of the changed nets")
    return slack


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--respin", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--eco-log", required=True)
    parser.add_argument("--square", type=float, default=25.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base_nets, base_lengths = read_def(args.base)
    respin_nets, respin_lengths = read_def(args.respin)
    slack = read_slack(args.eco_log)
    lines = [f"Connections changed from {args.base} to {args.respin}", ""]
    lines.append(f"{'net':<28} {'pins removed':<34} {'pins added':<34} {'base um':>8} {'respin um':>9} {'slack ps':>9}")
    changed = 0
    for name in sorted(set(base_nets) | set(respin_nets)):
        before = base_nets.get(name, set())
        after = respin_nets.get(name, set())
        if before == after:
            continue
        changed += 1
        removed = " ".join(sorted("/".join(pin) for pin in before - after)) or "-"
        added = " ".join(sorted("/".join(pin) for pin in after - before)) or "-"
        base_length = f"{base_lengths[name]:.1f}" if name in base_lengths else "new"
        respin_length = f"{respin_lengths[name]:.1f}" if name in respin_lengths else "gone"
        lines.append(f"{name:<28} {removed:<34} {added:<34} {base_length:>8} {respin_length:>9} "
                     f"{slack.get(name, 'not timed'):>9}")
    lines.append(f"{changed} nets changed; the change's log times those with a slack, at SS on its own extraction")
    lines.append("")

    # Spares by square of the core
    squares = defaultdict(lambda: [0, 0])
    used = []
    with open(args.spares) as handle:
        for row in csv.DictReader(handle):
            if row["name"].endswith("_tie"):
                continue
            key = (math.floor(float(row["x_um"]) / args.square), math.floor(float(row["y_um"]) / args.square))
            squares[key][0] += 1
            if row["use"]:
                squares[key][1] += 1
                used.append((row["name"], row["type"], row["x_um"], row["y_um"], row["use"], key))
    left = [total - taken for total, taken in squares.values()]
    lines.append(f"Spares per {args.square:g} um square, ties not counted: {len(squares)} squares, "
                 f"{sum(total for total, _ in squares.values())} spares, {len(used)} used")
    lines.append(f"  left per square: at least {min(left)}, at most {max(left)}")
    lines.append(f"{'spare':<18} {'type':<22} {'x um':>8} {'y um':>8}  {'square':<9} {'left there':>10}  use")
    for name, kind, x, y, use, key in used:
        total, taken = squares[key]
        lines.append(f"{name:<18} {kind:<22} {x:>8} {y:>8}  {str(key):<9} {total - taken:>4} of {total:<3}  {use}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
