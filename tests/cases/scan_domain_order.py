#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_domain_order.py    Writes the case scan_domain_order.def
# ---------------------------------------------------------------------------
"""Writes a small placed DEF with all 17 chains, each short and whole. Chains
0 to 15 hold two core flops each. Chain 16 holds its AXI-domain flops ahead
of its core flops, the reverse of the order that the floorplan check asks
for, so the case fails the scan-chains check for that alone.

    python3 tests/cases/scan_domain_order.py tests/cases/scan_domain_order.def
"""

import sys

ROWS = 20
CHAINS = 17


def main(path):
    chains = [[("clk", f"core_{c}_{i}") for i in range(2)] for c in range(CHAINS - 1)]
    chains.append([("axi_clk", "axi_0"), ("axi_clk", "axi_1"), ("clk", "core_16_0"), ("clk", "core_16_1")])

    lines = ["# fails: scan-chains", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN vtu ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 62160 25000 ) ;"]
    for row in range(ROWS):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t 1080 {1080 + 270 * row} {orient} DO 1100 BY 1 STEP 54 0 ;")

    flops = [flop for chain in chains for flop in chain]
    lines.append(f"COMPONENTS {len(flops)} ;")
    for index, (_clock, name) in enumerate(flops):
        x = 1080 + 1620 * (index % 36)
        y = 1080 + 270 * (index // 36)
        lines.append(f"    - {name} SDFHx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
    lines.append("END COMPONENTS")

    pins = [f"scan_in[{c}]" for c in range(CHAINS)] + [f"scan_out[{c}]" for c in range(CHAINS)]
    pins += ["clk", "axi_clk"]
    lines.append(f"PINS {len(pins)} ;")
    for index, pin in enumerate(pins):
        direction = "OUTPUT" if pin.startswith("scan_out") else "INPUT"
        lines += [f"    - {pin} + NET {pin} + DIRECTION {direction} + USE SIGNAL",
                  "      + PORT", "        + LAYER M4 ( -24 -24 ) ( 24 24 )",
                  f"        + PLACED ( {20000 + 500 * index} 0 ) N ;"]
    lines.append("END PINS")

    nets = []
    for c, chain in enumerate(chains):
        previous = (f"scan_in[{c}]", f"( PIN scan_in[{c}] )")
        for _clock, name in chain:
            nets.append(f"    - {previous[0]} {previous[1]} ( {name} SI ) ;")
            previous = (f"q_{name}", f"( {name} QN )")
        nets.append(f"    - scan_out[{c}] ( PIN scan_out[{c}] ) {previous[1]} ;")
    for clock in ("clk", "axi_clk"):
        loads = " ".join(f"( {name} CLK )" for chain_clock, name in flops if chain_clock == clock)
        nets.append(f"    - {clock} ( PIN {clock} ) {loads} ;")
    lines.append(f"NETS {len(nets)} ;")
    lines += nets
    lines += ["END NETS", "END DESIGN"]

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1])
