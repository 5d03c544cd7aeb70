#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# readme_levels.py    The README's table of levels against runs/signoff.csv
# ---------------------------------------------------------------------------
"""Checks that the table of levels on the README gives, for every level of
the record, the setup and hold slack, power and synthesized cells of its
row in runs/signoff.csv, rounded as shown, and that every figure of the
row names its run. A level missing from either side, a row that can't be
read or a figure that disagrees fails the check."""

import argparse
import csv
import re
import sys

HEADER = "| Level | Sets it apart |"
# Column of each checked figure, its pattern, the record's figure and its scale
FIGURES = {
    "Setup": (r"\+(\d+(?:\.\d+)?) ps", "setup_slack_ns", 1000.0),
    "Hold": (r"\+(\d+(?:\.\d+)?) ps", "hold_slack_ns", 1000.0),
    "Power": (r"(\d+(?:\.\d+)?) mW", "power_mw", 1.0),
    "Cells": (r"(\d{1,3}(?:,\d{3})*)", "synth_cells", 1.0),
}
RUN = re.compile(r"\(r\d+\)$")


def cells_of(line):
    return [cell.strip() for cell in line.strip().strip("|").split("|")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--readme", required=True)
    parser.add_argument("--record", required=True)
    options = parser.parse_args()

    record = {}
    with open(options.record) as handle:
        for row in csv.DictReader(handle):
            record.setdefault(row["name"], {})[row["figure"]] = float(row["value"])

    lines = open(options.readme).read().split("\n")
    starts = [index for index, line in enumerate(lines) if line.startswith(HEADER)]
    if len(starts) != 1:
        sys.exit(f"readme_levels: {options.readme}: {len(starts)} tables of levels, expected one")
    header = cells_of(lines[starts[0]])
    for column in FIGURES:
        if column not in header:
            sys.exit(f"readme_levels: the table of levels has no column {column}")

    errors = []
    seen = set()
    for line in lines[starts[0] + 2:]:
        if not line.startswith("|"):
            break
        cells = cells_of(line)
        match = re.fullmatch(r"`(\w+)`", cells[0])
        if len(cells) != len(header) or not match:
            errors.append(f"row not read: {line}")
            continue
        level = match[1]
        seen.add(level)
        if level not in record:
            errors.append(f"{level}: not in the record")
            continue
        for column, (pattern, figure, scale) in FIGURES.items():
            text = cells[header.index(column)]
            found = re.match(pattern, text)
            if not found or not RUN.search(text):
                errors.append(f"{level}: {column} '{text}' is not a figure with its run")
                continue
            shown = found[1].replace(",", "")
            value = float(shown)
            decimals = len(shown.split(".")[1]) if "." in shown else 0
            expected = record[level].get(figure)
            if expected is None:
                errors.append(f"{level}: the record has no {figure}")
                continue
            expected *= scale
            if abs(value - expected) > 0.5 * 10 ** -decimals + 1e-9:
                errors.append(f"{level}: {column} {shown} against the record's {expected:g}")
            else:
                print(f"pass: {level} {column} {shown} ({figure} {expected:g})")
    for level in sorted(set(record) - seen):
        errors.append(f"{level}: in the record, not in the table")
    for error in errors:
        print(f"FAIL: {error}")
    print(f"README levels: {len(seen)} rows, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
