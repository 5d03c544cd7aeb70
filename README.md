# Quillwort-VTU

Quillwort-VTU is the vector address translation unit of each core of a
32-core vector processor. It takes decoded vector memory operations on a
valid/ready port, walks their elements eleven lanes at a time at every
stride, translates only the pages where elements cross a boundary (two a
cycle, through a 16-entry range TLB in flops and a 4-way, 1,024-entry page
TLB in sixteen SRAM macros), and sends physical segments, two a cycle, to
the load-store unit. It is one flat ASAP7 block at 900 MHz, with 20 SRAM
macros and spare cells, released as A0 and as a metal-only respin, A1.

![Floorplan of the block: macro rows, pins by interface and the standard-cell area](doc/floorplan.png)

The floorplan above is drawn by `make floorplan-picture` from the final
layout: the page-TLB macros in rows along the north and south edges, the
queue macros at their west ends, the standard cells between them, and the
pins of each interface on its edge. The routed layout is in
[doc/layout.png](doc/layout.png), drawn by `make picture`.

## Targets and results

The table gives each target of the specification against the result, with
the run that measured it. "Full run" is run r16 in `runs/`: `make signoff`
from a clean checkout of dd5edb3, release 1.0, with the RTL of 5f97244. It
holds the sign-off command's whole run of A0 and of A1, the layer
comparison, the view checks and the project's own checks, and gave the same
figures as run r15 on the same RTL and layout scripts. Its console summaries
are in `signoff/reports/`.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Core clock, setup | 900 MHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps | +60.5 ps in func, +411 ps in shift, at SS; TT and FF met | full run |
| AXI clock | 450 MHz, related to the core clock | met in the same run | full run |
| Hold | 8 ps uncertainty, FF and SS | +5.4 ps at FF, +20.2 ps at SS | full run |
| Clock tree | clock-pin slew at most 60 ps at TT; port registers near the mean | slew 27.1 ps; port skew 16.5 ps | full run |
| Port budgets | 500/450 ps west and east, 610 ps north, 1.1 ns south | constrained as stated, sdc check passes | full run |
| Range-hit latency | at most 12 cycles | 12 | testbench workload |
| Page-hit latency | at most 15 cycles | 15 | testbench workload |
| Strided throughput | 0 extra cycles, every stride | 0 over 101 pairs, 60 of them stride 0, overlapping or negative with split elements | testbench workload |
| Unit-stride throughput | 0 extra cycles | 0 | testbench workload |
| AXI at a core reset | no access taken while the core domain is in reset | none taken; one response for each access in flight | testbench `core_reset` |
| Outline | frozen core 253.26 x 101.52 um, die at most 26,490 um2 | die 255.42 x 103.68 um, 26,482 um2; 51.7% at the floorplan, 54.1% placed | floorplan check, full run |
| Routing layers | signals on M1 to M7 (M2 to M7 by plan) | M2 to M7, no signal wire on M1 | floorplan check, full run |
| SLVT share | at most 25% | 0% (RVT and LVT only) | floorplan check |
| Static IR drop | within 3% per rail at SS | 2.06% (13.0 mV) | full run |
| Power | (workload) | 98.7 mW, 87.9 mW of it in the macros | full run |
| Spare cells | at least 2%, every 25 um square | 1,710 spares, 2.84% of 60,134 placed instances; every square holds each kind | floorplan check |
| Size | about 50,000 instances, 20 macros | 52,856 synthesized at 11 lanes; 60,134 placed with taps and spares, 63,381 routed with tree and hold buffers; 20 macros | full run |
| Scan chains | 16 core + 1 AXI (at most 820 flops, review S6) | 16 of 804 or 805 flops, AXI chain 86 | floorplan and scan checks |
| DRC, LVS, routing | clean | clean, no router violation | full run |
| Mutants, coverage | 26 of 30 and 14 of 20 control; 90% of lines and branches | 27 of 30, control 18 of 20; lines 99.6%, branches 99.2% | full run |
| Scan shift | every chain shifts | 17 chains, 12,957 flops, all pass | scan check on the final netlist |
| Reset from X | no control output unknown after reset | none unknown | reset check on the RTL and the final netlist |
| Views | read back as integration will | A0 and A1 pass; A1 equals A0 but for its three spare connections | view checks |
| A1 layers below V1 | unchanged | 0 of 19 layers differ | layer check |
| A1 nets | at least 150 ps of setup slack | at least 209.3 ps in A1, 329.3 ps in A0 | ECO run |

## Status

Both changes asked of the frozen RTL are closed. Every strided operation,
stride 0, overlapping strides across page ends and negative strides with
split elements included, takes one cycle a group of at most two new pages
(design review record, V1 and V6), and no AXI access is taken while the
core domain is in reset, nor performed twice (V7). A fresh review of the
changed specifications found five faults, W1 to W5, each fixed or covered.

A0 and A1 are signed off. In the full run the sign-off command gave SIGNOFF
PASS for A0 (29 checks) and for A1 (30 checks, the frozen layers among
them), and the layer comparison, the view checks and the project's scan,
reset and floorplan checks passed. The workload's cycle count and the reset
wrappers' excepted endpoints, which moved with the change, were recorded
anew with `signoff run --record` (commit 3ab6d07). `signoff/pending` is
empty.

A1 carries both changes of the respin, built from three spare gates on the
routed A0 database: force miss (a NAND2 and an AO22, one for each range
lookup port) and the device-memory trim, whose logic stands in A0 behind an
enable register that loads 0 and that A1 sets from one spare inverter.

Known weaknesses, none of which fails a check:

- Three mutants of the main draw survive with no effect that the interface
  specification rules out: a CSR access that starts again while taken, an
  early packet stall in the segment former (run r11), and a bit of the
  elements-per-page table for 3-byte elements that no vl up to 256 reaches
  (run r15). Two of the control draw survive (run r11).
- The A0 testbench cannot reach the dormant device-memory trim logic, so
  its mutants there are proved equivalent in A0. The A1 testbench covers
  that logic.
- The SRAM clock buffers now hang on the leaf parent nearest their clock
  pin, but no parent of the tree stands nearer than 101.5 um to the even
  bank's way-0 tag macro, whose clock pin has 48.6 ps of slew at TT
  (run r15).

The RTL is frozen at commit 5f97244, which walks every stride one group a
cycle (design review record, V1 and V6), with the AXI reset change of
811cf66 (V7), on top of the freeze of 9855885 (V12). The outline was frozen
with the RTL at a core of 253.26 x 101.52 um in a die of 255.42 x 103.68 um
(26,482 um2), from 8,112 um2 of synthesized cells, 926 um2 of scan-flop
growth and 224 um2 of spares at 52% with the macros and their pin channels
(design specification, section 5.1). Later RTL changes need a reason from a
report, a review or a failing test.

## Release 1.0

Release 1.0 is commit dd5edb3, tagged `v1.0`. It ships both steppings with
their databases, netlists, abstracts, timing models per corner, parasitics,
constraints and spare-cell maps, built by `make signoff` (A0 under
`build/vtu/views`, A1 under `build/vtu_a1/views`) and described in the
integration notes.

| Check on dd5edb3 | Result |
| --- | --- |
| `make signoff` from a clean checkout | A0 and A1 SIGNOFF PASS, all project checks pass, 54 minutes (run r16) |
| CI from a fresh clone | `ci: 12 passed, 0 failed`, 12 minutes |
| `signoff run --release`, A0 | SIGNOFF PASS, 29 checks, release bars applied, 39 minutes |
| `signoff run --release`, A1 | SIGNOFF PASS, 30 checks, release bars applied, 40 minutes |

Closed in this release: every stride at one cycle a group, no AXI access
taken or performed twice at a core reset, the frozen outline as a locked
goal, the views read back and A1 compared with A0, and the integration
notes from measured runs. Open: nothing in `signoff/pending`; the known
weaknesses of the status above stay listed.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the
testbench, coverage and mutants through the sign-off command, the flow
through global placement with its constraint, macro and supply gates, the
equivalence check of that netlist, the early sign-off of the placed design,
the floorplan and scan checks, and the project's own checks, each with its
failing case, and ends with a line `ci: N passed, M failed`. A fresh
clone of bce316a printed `ci: 12 passed, 0 failed` in 12 minutes on four
threads.

| Target | Result |
| --- | --- |
| `make synth`, `place`, `cts`, `route`, `gds` | The A0 layout stages, each saved as a database under `build/vtu` |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC, spare-cell map |
| `make check-views`, `check-views-a1` | The views read back as integration will, and A1's against A0's |
| `make clock-report`, `supply-report` | Clock insertion and skew at each corner; power and IR drop per rail |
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
- `signoff/pending`: every open sign-off item with its figure (none)
