#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# force_miss_supply.py    Static drop of the low-power A1 stepping with CTRL[0] set
# ---------------------------------------------------------------------------
"""Sets the static drop of each rail with CTRL[0] set against the drop with
it clear, from two sign-off runs of the power and ir checks on the same
layout and from the project's solver on the activity of each. The solver's
drop with the bit set, scaled by sign-off's drop over the solver's with the
bit clear, is the estimate that the method of the peak figures gives; the
sign-off run with the bit set gives the drop itself. Every figure must be
found: a missing file, item or line stops the script."""

import argparse
import json
import re
import sys

SUPPLY_V = 0.63


def signoff_figures(run):
    try:
        report = json.load(open(f"{run}/report.json"))
    except (OSError, ValueError) as error:
        sys.exit(f"force_miss_supply: {run}: no report ({error})")
    checks = report.get("checks", {})
    figures = {"power_mw": report.get("figures", {}).get("power_mw")}
    for check in ("power", "ir"):
        if checks.get(check, {}).get("status") != "pass":
            sys.exit(f"force_miss_supply: {run}: check {check} did not pass")
    items = {item["name"]: item["text"] for item in checks["ir"].get("items", [])}
    for rail in ("VDD", "VSS"):
        text = items.get(f"drop/{rail}")
        match = text and re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", text)
        if not match:
            sys.exit(f"force_miss_supply: {run}: no item ir:drop/{rail} in a known form")
        figures[rail] = float(match[2])
        figures[f"{rail}_pct"] = float(match[1])
        figures[f"{rail}_at"] = f"{match[3]} ({match[4]}, {match[5]})"
    if figures["power_mw"] is None:
        sys.exit(f"force_miss_supply: {run}: no figure power_mw")
    return figures


def solver_figures(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"force_miss_supply: {error}")
    figures = {}
    match = re.search(r"^Workload: ([\d.]+) mW, ([\d.]+) mW of it in the SRAMs$", text, re.M)
    if not match:
        sys.exit(f"force_miss_supply: {path}: no workload power line")
    figures["power_mw"] = float(match[1])
    for rail in ("VDD", "VSS"):
        match = re.search(rf"^{rail}: worst static drop ([\d.]+) mV, ", text, re.M)
        if not match:
            sys.exit(f"force_miss_supply: {path}: no drop of {rail}")
        figures[rail] = float(match[1])
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--set-run", required=True, help="sign-off run with CTRL[0] set")
    parser.add_argument("--clear-run", required=True, help="sign-off run with CTRL[0] clear")
    parser.add_argument("--set-solver", required=True, help="the project's solver with CTRL[0] set")
    parser.add_argument("--clear-solver", required=True, help="the project's solver with CTRL[0] clear")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    signoff = {"set": signoff_figures(options.set_run), "clear": signoff_figures(options.clear_run)}
    solver = {"set": solver_figures(options.set_solver), "clear": solver_figures(options.clear_solver)}

    lines = ["Static drop of the low-power A1 stepping at the workload, CTRL[0] set and clear", ""]
    lines.append(f"{'Source':<34}{'Power, mW':>11}{'VDD, mV':>10}{'VDD, %':>9}{'VSS, mV':>10}{'VSS, %':>9}")

    # Sign-off's rows take its own percentages; the others are of the supply.
    def row(label, power, vdd, vss, vdd_pct=None, vss_pct=None):
        vdd_pct = 100 * vdd / 1e3 / SUPPLY_V if vdd_pct is None else vdd_pct
        vss_pct = 100 * vss / 1e3 / SUPPLY_V if vss_pct is None else vss_pct
        lines.append(f"{label:<34}{power:>11.2f}{vdd:>10.2f}{vdd_pct:>9.3f}{vss:>10.2f}{vss_pct:>9.3f}")

    for case in ("clear", "set"):
        row(f"Sign-off, bit {case}", signoff[case]["power_mw"], signoff[case]["VDD"], signoff[case]["VSS"],
            signoff[case]["VDD_pct"], signoff[case]["VSS_pct"])
    for case in ("clear", "set"):
        row(f"Project's solver, bit {case}", solver[case]["power_mw"], solver[case]["VDD"], solver[case]["VSS"])
    scale = {rail: signoff["clear"][rail] / solver["clear"][rail] for rail in ("VDD", "VSS")}
    row("Solver, bit set, scaled (estimate)", solver["set"]["power_mw"],
        solver["set"]["VDD"] * scale["VDD"], solver["set"]["VSS"] * scale["VSS"])
    lines.append("")
    lines.append(f"Scale, sign-off over solver with the bit clear: VDD {scale['VDD']:.3f}, VSS {scale['VSS']:.3f}")
    for case in ("clear", "set"):
        lines.append(f"Sign-off's worst points, bit {case}: VDD at {signoff[case]['VDD_at']}, "
                     f"VSS at {signoff[case]['VSS_at']}")
    text = "\n".join(lines) + "\n"
    open(options.out, "w").write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
