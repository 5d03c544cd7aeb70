#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# supply_figures.py    Power and IR drop per rail from sign-off runs
# ---------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")

TOTAL = re.compile(r"^([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")
DROP = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), [\d.]+ mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")
SUPPLY = re.compile(r"^Supply voltage\s*:\s*(\S+) V", re.M)


class Missing(Exception):
    pass


def item(report, check, name):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == name:
            return entry
    raise Missing(f"no item {check}:{name}")


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Missing(f"no figure {name}")
    return float(value)


def macro_power(table):
    """Mean power of each macro type from the per-instance table, in mW"""
    if not table.is_file():
        raise Missing(f"no {table}")
    totals = {}
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise Missing(f"{table}: unexpected header")
        column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[1].startswith(("fakeram", "fakeregfile")):
                count, watts = totals.get(fields[1], (0, 0.0))
                totals[fields[1]] = (count + 1, watts + float(fields[column]))
    if not totals:
        raise Missing(f"{table}: no macro rows")
    return {cell: (count, 1e3 * watts / count) for cell, (count, watts) in sorted(totals.items())}


def read_run(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Missing(f"no {path}")
    report = json.loads(path.read_text())

    total = item(report, "power", "total")["text"]
    match = TOTAL.match(total)
    if not match:
        raise Missing(f"power:total reads '{total}'")
    power_mw, workload, mode, corner = float(match[1]), match[2], match[3], match[4]

    log = folder / "ir" / "VDD.log"
    if not log.is_file():
        raise Missing(f"no {log}")
    supply = SUPPLY.search(log.read_text())
    if not supply:
        raise Missing(f"{log}: no supply voltage")
    volts = float(supply[1])

    rails = {}
    for rail in RAILS:
        text = item(report, "ir", f"drop/{rail}")["text"]
        match = DROP.match(text)
        if not match:
            raise Missing(f"ir:drop/{rail} reads '{text}'")
        percent, limit = float(match[1]), float(match[2])
        rails[rail] = {
            "percent": percent,
            "drop_mv": percent / 100 * volts * 1e3,
            "budget_mv": limit / 100 * volts * 1e3,
            "limit": limit,
            "at": f"{match[3]} ({match[4]}, {match[5]})",
        }

    return {
        "name": report.get("name", folder.name),
        "verdict": report.get("verdict", "?"),
        "power_mw": power_mw,
        "macro_mw": figure(report, "macro_power_mw"),
        "internal_mw": figure(report, "internal_power_mw"),
        "switching_mw": figure(report, "switching_power_mw"),
        "leakage_mw": figure(report, "leakage_power_mw"),
        "workload": workload,
        "workload_ns": figure(report, "workload_ns"),
        "mode": mode,
        "corner": corner,
        "volts": volts,
        "rails": rails,
        "macros": macro_power(folder / "power" / "instances.tsv"),
    }


def table(run):
    lines = [
        f"Run {run['name']} ({run['verdict']}): mode {run['mode']}, corner {run['corner']}, "
        f"activity of {run['workload']} ({run['workload_ns']:.0f} ns), supply {run['volts']:.3f} V",
        "",
        f"{'Rail':<6} {'Power mW':>9} {'Current mA':>11} {'IR drop mV':>11} {'IR drop %':>10} "
        f"{'Budget mV':>10} {'Chip grid mV':>13}  Worst point",
    ]
    current_ma = run["power_mw"] / run["volts"]
    for rail, drop in run["rails"].items():
        lines.append(
            f"{rail:<6} {run['power_mw']:>9.1f} {current_ma:>11.1f} {drop['drop_mv']:>11.2f} "
            f"{drop['percent']:>10.2f} {drop['budget_mv']:>10.2f} {drop['budget_mv'] - drop['drop_mv']:>13.2f}  "
            f"{drop['at']}")
    liberty_mw = sum(count * milliwatts for count, milliwatts in run["macros"].values())
    lines += [
        "",
        f"Cells and macros from Liberty (mW): internal {run['internal_mw']:.1f}, "
        f"switching {run['switching_mw']:.1f}, leakage {run['leakage_mw']:.1f}",
        f"Macros (mW): {run['macro_mw']:.1f}, of which {liberty_mw:.1f} from Liberty and "
        f"{run['macro_mw'] - liberty_mw:.1f} fixed macro power; standard cells "
        f"{run['power_mw'] - run['macro_mw']:.1f}",
    ]
    for cell, (count, milliwatts) in run["macros"].items():
        lines.append(f"  {count:>2} x {cell:<20} {milliwatts:.2f} mW each from Liberty")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off run folders")
    parser.add_argument("--out", type=Path)
    options = parser.parse_args()

    text = []
    failed = False
    for folder in options.runs:
        try:
            text.append(table(read_run(folder)))
        except (Missing, OSError, ValueError) as error:
            print(f"{folder}: {error}", file=sys.stderr)
            failed = True
    if failed:
        return 1

    output = "\n".join(text)
    print(output, end="")
    if options.out:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        options.out.write_text(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
