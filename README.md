# Quillwort-VTU

Quillwort-VTU is the vector address translation unit of each core of a
32-core vector processor. It takes decoded vector memory operations on a
valid/ready port, walks their elements eleven lanes at a time, translates
only the pages where elements cross a boundary (two a cycle, through a
16-entry range TLB in flops and a 4-way, 1,024-entry page TLB in sixteen
SRAM macros), and sends physical segments, two a cycle, to the load-store
unit. It is one flat ASAP7 block at 900 MHz, with 20 SRAM macros and spare
cells, released as A0 and as a metal-only respin, A1.

![Layout of the A0 block](doc/layout.png)

## Targets and results

The table gives each target of the specification against the result, with
the run that measured it. "Full run" is the sign-off command's whole run of
the layout of commit a8c9ef7, with the RTL frozen at 373830f (run r10 in
`runs/`); its console summary is in `signoff/reports/`.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Core clock, setup | 900 MHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps | +45.5 ps in func, +449 ps in shift, at SS; TT and FF met | full run |
| AXI clock | 450 MHz, related to the core clock | met in the same run | full run |
| Hold | 8 ps uncertainty, FF and SS | +9.0 ps at FF | full run |
| Clock tree | clock-pin slew at most 60 ps at TT; port registers near the mean | slew 66.2 ps on 76 of 12,866 pins (open); port skew 29.6 ps | full run |
| Port budgets | 500/450 ps west and east, 610 ps north, 1.1 ns south | constrained as stated, sdc check passes | full run |
| Range-hit latency | at most 12 cycles | 12 | testbench workload |
| Page-hit latency | at most 15 cycles | 15 | testbench workload |
| Strided throughput | 0 extra cycles | 0 | testbench workload |
| Unit-stride throughput | 0 extra cycles | 0 | testbench workload |
| Outline | near 2.5:1, 52% starting utilization with spares | core 251.6 x 100.7 um (2.50:1), 52% at the floorplan, 54.3% placed | floorplan check |
| Routing layers | signals on M1 to M7 (M2 to M7 by plan) | M2 to M7, no signal wire on M1 | floorplan check, full run |
| SLVT share | at most 25% | 0% (RVT and LVT only) | floorplan check |
| Static IR drop | within 3% per rail at SS | 2.06% (13.0 mV) | full run |
| Power | (workload) | 98.5 mW, 87.9 mW of it in the macros | full run |
| Spare cells | at least 2%, every 25 um square | 2.90%, every square holds each kind | floorplan check |
| Size | about 50,000 instances, 20 macros | 51,896 synthesized at 11 lanes, 62,405 placed with buffers, taps and spares; 20 macros | full run |
| Scan chains | 16 core + 1 AXI (at most 800 flops, review S6) | 16 of 797 or 798 flops, AXI chain 87 | floorplan and scan checks |
| DRC, LVS, routing | clean | clean, no router violation | full run |
| Scan shift | every chain shifts | 17 chains, 12,850 flops, all pass | scan check on the final netlist |
| Reset from X | no control output unknown after reset | none unknown | reset check on the RTL and the final netlist |
| A1 layers below V1 | unchanged | 0 of 19 layers differ | layer check |
| A1 nets | at least 150 ps of setup slack | at least 256 ps in A1, 375 ps in A0 | ECO run |

## Status

A0 is not signed off. The last full run gave SIGNOFF OPEN: 26 checks pass,
among them the bench, coverage, gate simulation on both netlists,
equivalence, the RTL proof, crossings, slack, power, IR, routing, DRC and
LVS, and two are open. Everything that is not met is listed in
`signoff/pending` with its figure:

- `vtu:mutants`: 25 of 30 mutants caught (83.3%, 85% needed).
- `vtu:clocks`: clock-pin slew 66.2 ps at TT against 60 ps on 76 pins at
  the west input register. The layout before the last placement-repair
  change met it at 36.0 ps (run r08).
- A1's device-memory trim is in the A1 RTL and testbench but not in the A1
  layout: no net of A0 lets four spare gates build it. A1 carries the
  force-miss change (two spare gates) and keeps every layer below V1. The
  A1 sign-off has passed lock, design, bench and frozen; its whole run has
  not been made.
- Strided operations with a stride below the element size run one element
  a cycle, and negative strides with split elements have no stated
  throughput (design review record, V1 and V6).

The RTL is frozen at commit 373830f. The outline that 52% utilization gives
is a core of 251.64 x 100.71 um in a die of 253.80 x 102.87 um
(26,108 um2): 7,959 um2 of synthesized cells, 916 um2 of scan-flop growth
and 218 um2 of spares make 9,094 um2 of logic, which over 0.52 is
17,487 um2, and the 20 macros (6,187 um2) and their pin channels
(1,651 um2) bring the core to 25,326 um2 at 2.5:1. Later RTL changes need a
reason from a report, a review or a failing test.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the
testbench, coverage and mutants through the sign-off command, the flow
through global placement with its constraint, macro and supply gates, the
equivalence check of that netlist, the early sign-off of the placed design,
the floorplan and scan checks, and the project's own checks, each with its
failing case, and ends with a line `ci: N passed, M failed`.

| Target | Result |
| --- | --- |
| `make synth`, `place`, `cts`, `route`, `gds` | The A0 layout stages, each saved as a database under `build/vtu` |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC, spare-cell map |
| `make signoff` | The full sign-off of A0 from a clean build |
| `make a1-eco`, `a1-views`, `a1-signoff`, `a1-layers` | The A1 respin on A0's routed database, its views, sign-off and layer comparison |
| `make sim` | The twelve testbench runs |
| `make ci` | Everything CI runs |

`build/` is best made a link to a folder under `/var/cache`, so that a
checkout stays small; CI starts from an empty one.

## Tools

The installed `signoff` command is the project's sign-off, and only its
SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation
and equivalence run on the tools listed in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. The flow is OpenROAD-flow-scripts
with the project's own floorplan, power-grid, scan, spare-cell, clock and
repair scripts as hooks, in `flow/`.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan, clocking and respin
- [doc/interface.rst](doc/interface.rst): ports, registers and transfer rules
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and their cover
- [runs/README.rst](runs/README.rst): the run table and run records
- `signoff/pending`: every open sign-off item with its figure
