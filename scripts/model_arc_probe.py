#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# model_arc_probe.py    Report of the timing-model arc probe
# ---------------------------------------------------------------------------

"""Puts the model's setup arcs of one port beside the netlist's, slew by
slew, from the result files of the model sessions (one a slew) and of the
probe session. A missing result file or figure is an error."""

import argparse
import os
import sys


def read_records(path):
    if not os.path.isfile(path):
        sys.exit(f"model_arc_probe: no result file {path}: the session failed")
    with open(path) as handle:
        records = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not records or records[-1][0] != "end":
        sys.exit(f"model_arc_probe: {path} is incomplete")
    return records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--slews", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    model = {}
    for slew in arguments.slews:
        path = os.path.join(arguments.work, f"s{slew}", f"model_{arguments.corner}.txt")
        for record in read_records(path):
            if record[0] == "arc" and record[1:4] == [arguments.clock, arguments.port, "setup"]:
                model[(slew, record[4])] = float(record[5])

    netlist, without, arcs = {}, {}, []
    master_arcs, changed, totals = [], [], {}
    for record in read_records(os.path.join(arguments.work, f"probe_{arguments.corner}.txt")):
        if record[0] in ("setup", "setup_without_output_arcs"):
            if record[3] == "":
                sys.exit(f"model_arc_probe: no path from {arguments.port} at slew {record[1]} ({record[2]})")
            table = netlist if record[0] == "setup" else without
            table[(record[1], record[2])] = (float(record[3]), record[4])
        elif record[0] == "output_arc":
            arcs.append(record[1:])
        elif record[0] == "master_arc":
            master_arcs.append(record[1:])
        elif record[0] == "changed":
            changed.append(record[1:])
        elif record[0] in ("disabled_cells", "ports_timed"):
            totals[record[0]] = int(record[1])
    if "ports_timed" not in totals or "disabled_cells" not in totals:
        sys.exit("model_arc_probe: the probe session gave no whole-block figures")

    lines = [f"Setup arcs of {arguments.port} to {arguments.clock} at {arguments.corner}, in ps,",
             "with the same slew on the port and the clock port",
             "",
             f"{'slew':>5} {'edge':<5} {'model':>8} {'netlist':>8} {'model-netlist':>14} "
             f"{'netlist without':>16} {'model-that':>11}  endpoint"]
    for slew in arguments.slews:
        for edge in ("rise", "fall"):
            key = (slew, edge)
            if key not in model or key not in netlist or key not in without:
                sys.exit(f"model_arc_probe: no figure for slew {slew} ({edge})")
            value, endpoint = netlist[key]
            other = without[key][0]
            lines.append(f"{slew:>5} {edge:<5} {model[key]:8.2f} {value:8.2f} {model[key] - value:14.2f} "
                         f"{other:16.2f} {model[key] - other:11.2f}  {endpoint}")
    lines += ["", "Output-to-output cell arcs on the netlist's worst paths, disabled for the",
              "'netlist without' column:"]
    lines += [f"  {edge}: {cell} ({master}) {source} -> {sink}" for edge, cell, master, source, sink in arcs] \
        or ["  none"]
    lines += ["", f"The whole block at the view check's slew: {totals['ports_timed']} port figures "
              "(setup of each data input and clock-to-output of each output, per edge and clock),",
              f"timed with and then without the output-to-output arcs of {totals['disabled_cells']} cells:"]
    lines += [f"  {master} {source} -> {sink}: {count} cells" for master, source, sink, count in master_arcs] \
        or ["  no such arcs"]
    lines += ["Figures that change, in ps (with, without):"]
    lines += [f"  {clock} {kind} {port} {edge}: {float(before):.2f} {after if after == 'none' else f'{float(after):.2f}'}"
              for clock, kind, port, edge, before, after in changed] \
        or ["  none"]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"Report: {arguments.report}")


if __name__ == "__main__":
    main()
