#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_xprop.py    Reset from X on the RTL or a netlist
# ---------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_shift import VT_SUFFIX, run_simulator  # noqa: E402

PHASES = ["reset", "idle", "reads", "after-reads"]
READS = 4
PHASE_LINE = re.compile(r"^phase (\S+) cycles (\d+) unknown (\d+)$")
READ_LINE = re.compile(r"^read 0x([0-9a-f]{3}) rdata (\S+) rresp (\S+)$")


def rtl_sources(file_list, replacements):
    """Entries of the RTL file list, with paths from the project's root or
    else from the list's folder, as synthesis takes them."""
    folder = os.path.dirname(file_list)
    entries = []
    with open(file_list) as handle:
        for line in handle:
            line = re.sub(r"//.*$|#.*$", "", line).strip()
            if not line:
                continue
            if line.startswith("+incdir+"):
                path = line[len("+incdir+"):]
                path = path if os.path.isdir(path) else os.path.join(folder, path)
                entries.append("+incdir+" + os.path.abspath(path))
                continue
            path = line if os.path.exists(line) else os.path.join(folder, line)
            if not os.path.exists(path):
                raise FileNotFoundError(f"{file_list}: no file {line}")
            entries.append(os.path.abspath(replacements.pop(os.path.normpath(path), path)))
    if replacements:
        raise FileNotFoundError(f"{file_list} does not list {', '.join(replacements)}")
    return entries


def main():
    parser = argparse.ArgumentParser(description="Reset the design from X in the simulator "
                                     "and check that its control outputs are known.")
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--files", help="RTL file list")
    design.add_argument("--netlist")
    parser.add_argument("--replace", action="append", default=[], metavar="LISTED=USED",
                        help="simulate USED in place of the listed RTL file LISTED")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} and {top} in place of the "
                        "file list and the top module")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    label = args.files or args.netlist

    def finish(verdict, *lines):
        for line in lines:
            print(line)
        print(f"XPROP {verdict}: {label}")
        return 0 if verdict == "PASS" else 1

    # Sources
    try:
        if args.files:
            replacements = {}
            for item in args.replace:
                listed, _, used = item.partition("=")
                replacements[os.path.normpath(listed)] = used
            design_files = rtl_sources(args.files, replacements)
        else:
            with open(args.netlist) as handle:
                text = VT_SUFFIX.sub(r"\1R", handle.read())
            design_files = [os.path.abspath(os.path.join(args.out, "netlist.v"))]
            with open(design_files[0], "w") as handle:
                handle.write(text)
    except OSError as error:
        return finish("FAIL", f"Sources: {error}")

    file_list = os.path.join(args.out, "sim.f")
    with open(file_list, "w") as handle:
        for entry in [args.testbench] + design_files + args.models + args.cells:
            handle.write((entry if entry.startswith("+") else os.path.abspath(entry)) + "\n")

    # Simulation
    command = shlex.split(args.simulator.format(files=file_list, top="vtu_xprop_tb"))
    log_path = os.path.join(args.out, "sim.log")
    code, problem, seconds = run_simulator(command, log_path, args.timeout)
    if problem:
        return finish("FAIL", f"Simulation: {problem}, see {log_path}")

    phases = {}
    reads = []
    unknown_lines = []
    verdict = None
    with open(log_path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if PHASE_LINE.match(line):
                name, cycles, unknown = PHASE_LINE.match(line).groups()
                phases[name] = (int(cycles), int(unknown))
            elif READ_LINE.match(line):
                reads.append(READ_LINE.match(line).groups())
            elif line.startswith("unknown ") or line.startswith("read 0x"):
                unknown_lines.append(line)
            elif line in ("XPROP PASS", "XPROP FAIL"):
                verdict = line.split()[-1]

    print(f"{'phase':<12}  {'cycles':>6}  {'unknown':>7}")
    failed = False
    for name in PHASES:
        if name not in phases:
            print(f"{name:<12}  {'-':>6}  {'-':>7}  no result")
            failed = True
            continue
        cycles, unknown = phases[name]
        failed |= unknown != 0 or cycles == 0
        print(f"{name:<12}  {cycles:>6}  {unknown:>7}")
    for address, data, response in reads:
        known = not re.search(r"[xzXZ]", data + response)
        failed |= not known
        print(f"read 0x{address}  rdata {data}  rresp {response}" + ("" if known else "  unknown"))
    for line in unknown_lines:
        print(line)
    failed |= len(reads) != READS

    if code != 0 or verdict != "PASS" or failed:
        return finish("FAIL", f"Simulation: exit {code}, testbench verdict {verdict or 'missing'}, "
                      f"{len(reads)} of {READS} reads, see {log_path}")
    return finish("PASS", f"Simulated in {seconds:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
