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
the run that measured it. "Full run" is `make signoff` from a clean
checkout of commit 03cabd7, with the RTL of 9855885 (run r13 in `runs/`):
the sign-off command's whole run of A0 and of A1, the layer comparison and
the project's own checks. Its console summaries are in `signoff/reports/`.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Core clock, setup | 900 MHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps | +29.7 ps in func, +434 ps in shift, at SS; TT and FF met | full run |
| AXI clock | 450 MHz, related to the core clock | met in the same run | full run |
| Hold | 8 ps uncertainty, FF and SS | +5.5 ps at FF, +25.2 ps at SS | full run |
| Clock tree | clock-pin slew at most 60 ps at TT; port registers near the mean | slew 27.3 ps; port skew 32.8 ps against 55.5 | full run |
| Port budgets | 500/450 ps west and east, 610 ps north, 1.1 ns south | constrained as stated, sdc check passes | full run |
| Range-hit latency | at most 12 cycles | 12 | testbench workload |
| Page-hit latency | at most 15 cycles | 15 | testbench workload |
| Strided throughput | 0 extra cycles | 0 | testbench workload |
| Unit-stride throughput | 0 extra cycles | 0 | testbench workload |
| Outline | near 2.5:1, 52% starting utilization with spares | core 253.3 x 101.5 um (2.49:1), 52% at the floorplan, 54.6% placed | floorplan check |
| Routing layers | signals on M1 to M7 (M2 to M7 by plan) | M2 to M7, no signal wire on M1 | floorplan check, full run |
| SLVT share | at most 25% | 0% (RVT and LVT only) | floorplan check |
| Static IR drop | within 3% per rail at SS | 2.05% (12.9 mV) | full run |
| Power | (workload) | 98.7 mW, 87.9 mW of it in the macros | full run |
| Spare cells | at least 2%, every 25 um square | 1,992 spares, 3.25% of 61,203 placed instances; every square holds each kind | floorplan check |
| Size | about 50,000 instances, 20 macros | 53,432 synthesized at 11 lanes; 61,203 placed with taps and spares, 64,927 routed with tree and hold buffers; 20 macros | full run |
| Scan chains | 16 core + 1 AXI (at most 820 flops, review S6) | 16 of 809 or 810 flops, AXI chain 87 | floorplan and scan checks |
| DRC, LVS, routing | clean | clean, no router violation | full run |
| Mutants, coverage | 85% of mutants; 90% of lines and branches | 28 of 30 (93.3%), control 18 of 20; lines 99.6%, branches 99.2% | full run |
| Scan shift | every chain shifts | 17 chains, 13,035 flops, all pass | scan check on the final netlist |
| Reset from X | no control output unknown after reset | none unknown | reset check on the RTL and the final netlist |
| A1 layers below V1 | unchanged | 0 of 19 layers differ | layer check |
| A1 nets | at least 150 ps of setup slack | at least 339 ps in A1, 389 ps in A0 | ECO run |

## Status

A0 and A1 are signed off. In the full run, the sign-off command gave
SIGNOFF PASS for A0 (29 checks) and for A1 (30 checks, the frozen layers
among them), and the layer comparison and the project's scan, reset and
floorplan checks passed.

A1 carries both changes of the respin, built from three spare gates on the
routed A0 database: force miss (one NAND2 for each range lookup port) and
the device-memory trim, whose logic stands in A0 behind an enable register
that loads 0 and that A1 sets from one spare inverter.

Open, and listed in `signoff/pending` as the project's own rows:

- Strided operations with a stride below the element size run one element
  a cycle, and negative strides with split elements have no stated
  throughput (design review record, V1 and V6).

Known weaknesses, none of which fails a check:

- Two mutants of the main draw survive with no effect that the interface
  specification rules out (a CSR access that starts again while taken, and
  an early packet stall in the segment former), and two of the control
  draw (run r11).
- The A0 testbench cannot reach the dormant device-memory trim logic, so
  its mutants there are proved equivalent in A0. The A1 testbench covers
  that logic.
- One SRAM clock buffer hangs on a tree parent 93 um away, because the
  hookup measures from the macro's corner (run r11).

The RTL is frozen at commit 9855885, which added the device-memory trim
logic for A1 to the freeze of 373830f (design review record, V12). The
outline that 52% utilization gives is a core of 253.26 x 101.52 um in a
die of 255.42 x 103.68 um (26,482 um2): 8,112 um2 of synthesized cells,
926 um2 of scan-flop growth and 224 um2 of spares make 9,263 um2 of
logic, which over 0.52 is 17,814 um2, and the 20 macros (6,187 um2) and
their pin channels (1,651 um2) bring the core to 25,652 um2 at 2.5:1,
rounded up to the placement grid. Later RTL changes need a reason from a
report, a review or a failing test.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the
testbench, coverage and mutants through the sign-off command, the flow
through global placement with its constraint, macro and supply gates, the
equivalence check of that netlist, the early sign-off of the placed design,
the floorplan and scan checks, and the project's own checks, each with its
failing case, and ends with a line `ci: N passed, M failed`. A fresh
clone of 03cabd7 printed `ci: 11 passed, 0 failed` in 12 minutes on four
threads.

| Target | Result |
| --- | --- |
| `make synth`, `place`, `cts`, `route`, `gds` | The A0 layout stages, each saved as a database under `build/vtu` |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC, spare-cell map |
| `make signoff` | A0 and A1 from a clean build, both sign-off runs, the layer comparison and the project's checks |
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
