#!/usr/bin/env python3
"""Write the design description of a speed grade.

The grade is the same RTL, bench and macros as design.json; only the
clocks' periods change. The AXI clock keeps its ratio to the core clock.

    grade_design.py design.json PERIOD_PS OUT.json
"""
import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, period, out = sys.argv[1], float(sys.argv[2]) / 1000.0, sys.argv[3]
    with open(source) as handle:
        design = json.load(handle)
    clocks = design["clocks"]
    base = clocks[0]["period_ns"]
    if clocks[0]["port"] != "clk" or not base:
        sys.exit(f"{source}: the first clock is not clk with a period")
    for clock in clocks:
        ratio = clock["period_ns"] / base
        clock["period_ns"] = round(period * ratio, 3)
        clock["target_ns"] = round(period * ratio, 3)
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
