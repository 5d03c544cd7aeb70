# Quillwort-VTU

Quillwort-VTU is the vector address translation unit of each core of a
32-core vector processor. It takes decoded vector memory operations on a
valid/ready port, walks their elements eleven lanes at a time at every
stride, translates only the pages where elements cross a boundary (two a
cycle, through a 16-entry range TLB in flops and a 4-way, 1,024-entry page
TLB in sixteen SRAM macros), and sends physical segments, two a cycle, to
the load-store unit. It is one flat ASAP7 block at 900 MHz, with 20 SRAM
macros and spare cells, released as A0 and as a metal-only respin, A1, as
a 1 GHz speed grade of the same RTL, outline and pins, and as a compact
derivative of the same RTL at 900 MHz in a die 12% smaller.

![Floorplan of the block: macro rows, pins by interface and the standard-cell area](doc/floorplan.png)

The floorplan above is drawn by `make floorplan-picture` from the final
layout: the page-TLB macros in rows along the north and south edges, the
queue macros at their west ends, the standard cells between them, and the
pins of each interface on its edge. The routed layout is in
[doc/layout.png](doc/layout.png), and the 1 GHz grade's in
[doc/layout_1ghz.png](doc/layout_1ghz.png), each drawn by `make picture`
from its final DEF.

![Floorplan of the compact derivative: the same macro rows, pins and cell area in a die of 241.704 x 96.39 um](doc/floorplan_compact.png)

The compact derivative's floorplan above is drawn the same way by `make
DERIVATIVE=compact floorplan-picture`: A0's macro rows and channels, with
less room beside the page TLB and a lower band of cells between the rows,
and A0's pins in A0's order on the shorter edges.

## Targets and results

The table gives each target of the specification against the result, with
the run that measured it, for A0 and A1 at 900 MHz, for the 1 GHz grade and
for the compact derivative.
"Full run" is run r16 in `runs/`: `make signoff` from a clean checkout of
dd5edb3, release 1.0, with the RTL of 5f97244. "r22" is the grade's whole
sign-off run, on the layout of the grade's closing run r20, from commit
6b05a37. "r30" is the compact derivative's whole sign-off run, on the
build of the settings committed in eec13aa. The console
summaries are in `signoff/reports/`.

| Target | Specification | A0 and A1, 900 MHz | 1 GHz grade | Compact derivative |
| --- | --- | --- | --- | --- |
| Core clock, setup | at SS, 0.63 V, 100 C, 5% OCV, 30 ps | +60.5 ps in func, +411 ps in shift; TT and FF met (full run) | +31.0 ps in func, +354 ps in shift; TT and FF met (r22) | +29.2 ps in func, +465.9 ps in shift; TT and FF met (r30) |
| AXI clock | half the core clock, related to it | met (full run) | met (r22) | met (r30) |
| Hold | 8 ps uncertainty, FF and SS | +5.4 ps at FF, +20.2 ps at SS (full run) | +9.1 ps at FF, +24.4 ps at SS (r22) | +6.0 ps at FF, +24.2 ps at SS (r30) |
| Clock tree | clock-pin slew at most 60 ps at TT; port registers near the mean | slew 27.1 ps; port skew 16.5 ps (full run) | slew 33.4 ps; port skew 14.7 ps (r22) | slew 35.6 ps; port skew 16.5 ps (r30) |
| Insertion delay | (for the chip tree) | 328.0 ps mean at SS, nominal (r15) | 232.1 ps mean at SS, nominal (r20) | 267.6 ps mean at SS, nominal (r30) |
| Port budgets | 500/450 ps west and east, 610 ps north, 1.1 ns south | constrained as stated, sdc check passes (full run) | the same in ps, sdc check passes (r22) | A0's, sdc check passes (r30) |
| Range-hit latency | at most 12 cycles | 12 (testbench workload) | 12 (r22) | 12 (r30) |
| Page-hit latency | at most 15 cycles | 15 (testbench workload) | 15 (r22) | 15 (r30) |
| Strided throughput | 0 extra cycles, every stride | 0 over 101 pairs, 60 of them stride 0, overlapping or negative with split elements | 0 (r22) | 0 (r30) |
| Unit-stride throughput | 0 extra cycles | 0 | 0 (r22) | 0 (r30) |
| AXI at a core reset | no access taken while the core domain is in reset | none taken; one response for each access in flight (testbench `core_reset`) | the same RTL and bench (r22) | the same RTL and bench (r30) |
| Outline | frozen core 253.26 x 101.52 um, die at most 26,490 um2 | die 26,482 um2; 51.7% at the floorplan, 54.1% placed | die 26,482 um2, A0's pins; 51.7% at the floorplan, 54.4% placed (r22) | die 23,297.8 um2 against at most 23,300, 241.704 x 96.39 um, A0's pins in order; 62.7% at the floorplan, 65.8% placed, 66.9% routed (r30) |
| Routing layers | signals on M1 to M7 (M2 to M7 by plan) | M2 to M7, no signal wire on M1 | M2 to M7 (r22) | M2 to M7 (r30) |
| SLVT share | at most 25% | 0% | 6.0% placed, 7.7% routed (r22) | 0% (r30) |
| Static IR drop | within 3% per rail at SS | 2.06% (13.0 mV) (full run) | 2.25% (14.2 mV) (r22) | 2.22% (14.0 mV) (r30) |
| Power | (workload) | 98.7 mW, 87.9 mW of it in the macros (full run) | 107.2 mW, 94.4 mW of it in the macros (r22) | 98.4 mW, 87.9 mW of it in the macros (r30) |
| Spare cells | at least 2%, every 25 um square | 1,710 spares, 2.84% of 60,134 placed instances | 1,938 spares, 3.17% of 61,130 (r22) | 1,716 spares, 2.83% of 60,657 (r30) |
| Size | about 50,000 instances, 20 macros | 52,856 synthesized; 63,381 routed; 20 macros | 52,777 synthesized; 63,678 routed; 20 macros (r22) | 52,856 synthesized; 62,144 routed; 20 macros (r30) |
| Hold buffers | (area recovery) | 2,256, 167.5 um2 (r27) | 2,103 (r20) | 1,039, 70.6 um2 (r30) |
| Scan chains | 16 core + 1 AXI, at most 820 flops | 16 of 804 or 805 flops, AXI chain 86 | 16 of 806 or 807, AXI 86 (r22) | 16 of 804 or 805, AXI 86 (r30) |
| DRC, LVS, routing | clean | clean (full run) | clean (r22) | clean (r30) |
| Mutants, coverage | 26 of 30 and 14 of 20 control; 90% of lines and branches | 27 of 30, control 18 of 20; lines 99.6%, branches 99.2% | the same (r22) | the same (r30) |
| Scan shift | every chain shifts | 17 chains, 12,957 flops, all pass | 17 chains, 12,995 flops, all pass (r22) | 17 chains, 12,958 flops, all pass (r30) |
| Reset from X | no control output unknown after reset | none unknown | none unknown (r22) | none unknown (r30) |
| Views | read back as integration will | A0 and A1 pass; A1 equals A0 but for its three spare connections | abstract equals A0's; one FF model arc 4.19 ps optimistic against 3 ps (r22, open) | pass; every model arc within the tolerance (r30) |
| A1 layers below V1 | unchanged | 0 of 19 layers differ | (no respin of the grade) | (no respin of the derivative) |
| A1 nets | at least 150 ps of setup slack | at least 209.3 ps in A1, 329.3 ps in A0 | at least 174.0 ps (r20) | at least 252.1 ps (r30) |

## Status

The compact derivative is closed in the sign-off command: run r30 gave
SIGNOFF PASS for `vtu_compact` with 28 checks, with setup +29.2 ps at SS
and hold +6.0 ps at FF, from the frozen RTL in a die of 23,297.8 um2
against the limit of 23,300, 12% below A0's. Its plan is section 9 of the
design specification, made from the released A0 layout taken apart by
origin and by the cause of its hold buffers (run r27), and reviewed by a
fresh reader (design review record, D1 to D5). A0's flow alone closed the
die (run r28). The recovery then took the hold buffers from 2,329 to
1,039, against A0's 2,256, with a tree of LVT buffers, SRAM clock pins
level with their flops, wire estimates from the extraction rules, and
hold repaired after the tree and on the extracted wires only (run r29).
No violation was left after routing, so no ECO was needed. The
derivative's scan, reset, floorplan, view and A1-net checks pass, and its
view read-back shows no arc of the kind that the grade's open row lists.
Nothing of the derivative is in `signoff/pending`.

The 1 GHz speed grade is closed in the sign-off command: run r22 gave
SIGNOFF PASS for `vtu_1ghz` with 28 checks, with setup +31.0 ps at SS and
hold +9.1 ps at FF, from the frozen RTL in A0's outline and pins. Its plan
is section 8 of the design specification, measured from the released A0
layout timed at 1000 ps (run r17, -50.6 ps) and reviewed by a fresh reader
(design review record, X1 to X5). It took synthesis at the 1 GHz target
with SLVT, a clock tree of SLVT buffers, relay buffers on the SRAM clocks,
and hold repaired to 6 ps on the routed wires (runs r18 to r20). No
violation was left after routing, so no ECO was needed. The grade's scan,
reset, floorplan and abstract checks pass.

Open for the grade, in `signoff/pending`: the project's view check finds
the FF timing model's setup arc of `trim_ready` 4.19 ps optimistic against
the 3 ps that the integration notes allow (section 8.4 there gives the
chip's allowance). Run r25 found the cause: the falling path runs through
a full adder's arc from its output CON to its output SN, which the netlist
timer follows and the layout tool's timing-model writer does not; with
that one arc disabled, netlist and model agree to 0.05 ps at every probed
slew (`make GRADE=1ghz views-arc-probe VIEWS=build/vtu_1ghz/views`). The
model is not edited to the netlist's figure, so the row stays open.

A0 and A1 stay as released: their RTL, settings and results are those of
release 1.0, and `make signoff` still builds and signs them off. The
constraints now take the core period as a variable, and A0's synthesized
netlist is byte for byte the same.

Known weaknesses, none of which fails a check:

- Three mutants of the main draw survive with no effect that the interface
  specification rules out: a CSR access that starts again while taken, an
  early packet stall in the segment former (run r11), and a bit of the
  elements-per-page table for 3-byte elements that no vl up to 256 reaches
  (run r15). Two of the control draw survive (run r11).
- The A0 testbench cannot reach the dormant device-memory trim logic, so
  its mutants there are proved equivalent in A0. The A1 testbench covers
  that logic.
- A0's clock tree is tall: 328.0 ps of mean insertion at SS for a
  1,111 ps period, through five buffer levels, with the SRAM clock pins
  41.8 ps later on average (run r15). It stays as released; the grade's
  SLVT tree has 232.1 ps (run r20).
- In A0 and A1, no parent of the clock tree stands nearer than 101.5 um to
  the even bank's way-0 tag macro, whose clock pin has 48.6 ps of slew at
  TT (run r15). The grade's relay buffers bring its longest hang to 42.7 um
  and its SRAM clock slew to 38.1 ps at TT.
- The grade's SRAM clock branches are not built to one arrival: the SRAM
  pins spread over 68.5 ps at SS, and the worst read path out of a macro
  has +29.5 ps of setup while the writes have +125.0 ps (design review
  record, X1).
- The derivative's hold at FF, +6.0 ps, rests on the two margins of the
  repair alone, with no padding after global routing. The chip's flat
  timing reads hold 4 to 6 ps worse than the block alone (integration
  notes, section 9.5).
- The derivative's setup at SS, +29.2 ps, is about half of A0's +60.5 ps.
  Its west input register still takes 193 hold buffers for the derated
  gap of 28 ps at FF between the mean arrival and the register, and the
  4,144 repair buffers that global placement puts on high-fanout nets did
  not fall (run r30).
- The routed hold repair's log counts 0 nets to route again although it
  puts in buffers (runs r27 and r30). The router routes the changed nets
  all the same, and sign-off's routing and LVS checks pass.

The RTL is frozen at commit 5f97244, which walks every stride one group a
cycle (design review record, V1 and V6), with the AXI reset change of
811cf66 (V7), on top of the freeze of 9855885 (V12). The outline was frozen
with the RTL at a core of 253.26 x 101.52 um in a die of 255.42 x 103.68 um
(26,482 um2), from 8,112 um2 of synthesized cells, 926 um2 of scan-flop
growth and 224 um2 of spares at 52% with the macros and their pin channels
(design specification, section 5.1). Later RTL changes need a reason from a
report, a review or a failing test.

## Release 1.2

Release 1.2 is commit c3f8c78. It adds the compact derivative, built by
`make DERIVATIVE=compact views` under `build/vtu_compact/views` with the
same views as A0 and described in section 9 of the integration notes. A0,
A1 and the 1 GHz grade are as in releases 1.0 and 1.1, and their record
rows were not written again. Make signoff ran on a clean checkout of
186f02b, whose build inputs are those of c3f8c78 (the commits between
change documents, records, the picture's target and CI's order of steps).

| Check | Result |
| --- | --- |
| `make signoff` from a clean checkout of 186f02b | SIGNOFF PASS for A0 (29 checks), A1 (30), the grade (29) and the derivative (29), each with its recorded figures; every layout byte for byte that of the builds signed off before; layers, scan, reset, floorplan, view and A1-net checks pass; the grade's view read-back fails on the one listed arc, so the target exits 2; 98 minutes (run r31) |
| CI from a fresh clone of c3f8c78 | `ci: 12 passed, 0 failed`, 18 minutes (run r31) |
| `signoff run --release`, compact derivative, on the r30 build | SIGNOFF PASS, 29 checks, release bars applied, 59 minutes beside the clean run and CI (run r31) |

Closed in this release: the compact derivative in a die of 23,297.8 um2,
signed off and through the release bars, with its plan reviewed, its area
and hold buffers measured against A0's, and its views, integration notes
and figures. Open: the grade's one model arc over the view tolerance, as
in release 1.1. The known weaknesses of the status above stay listed.

## Release 1.1

Release 1.1 is commit d00b284. It adds the 1 GHz grade, built by `make
GRADE=1ghz views` under `build/vtu_1ghz/views` with the same views as A0
and A1 and described in section 8 of the integration notes. A0 and A1 are
as in release 1.0. Make signoff ran on a clean checkout of 6b05a37, whose
build inputs are those of d00b284 (the commits between change documents,
records, a picture and the tools' README).

| Check | Result |
| --- | --- |
| `make signoff` from a clean checkout of 6b05a37 | SIGNOFF PASS for A0 (29 checks), A1 (30) and the grade (29); A0 and A1 with release 1.0's figures; layers, scan, reset, floorplan and abstract checks pass; the grade's view read-back fails on the one listed arc, so the target exits 2; 75 minutes (run r24) |
| `make signoff` from a clean checkout of b9f3542 (later records and checks, same build inputs) | the same verdicts and figures, 132 minutes (run r26) |
| CI from a fresh clone of d00b284 | `ci: 13 passed, 0 failed`, 15 minutes |
| CI from a fresh clone of e4c6247 | `ci: 13 passed, 0 failed`, 21 minutes (run r25) |
| `signoff run --release`, 1 GHz grade | SIGNOFF PASS, 29 checks, release bars applied, 25 minutes (run r23) |
| `signoff run --release`, 1 GHz grade, on the r26 build | SIGNOFF PASS, 29 checks, 35 minutes (run r26) |

Closed in this release: the 1 GHz grade in A0's outline and pins, signed
off and through the release bars, with its plan reviewed and its views,
integration notes and figures. Open: the grade's one model arc over the
view tolerance, listed in `signoff/pending`. The known weaknesses of the
status above stay listed.

## Release 1.0

Release 1.0 is commit dd5edb3. It ships both steppings with their
databases, netlists, abstracts, timing models per corner, parasitics,
constraints and spare-cell maps, built by `make signoff` (A0 under
`build/vtu/views`, A1 under `build/vtu_a1/views`) and described in the
integration notes.

| Check on dd5edb3 | Result |
| --- | --- |
| `make signoff` from a clean checkout | A0 and A1 SIGNOFF PASS, all project checks pass, 54 minutes (run r16) |
| CI from a fresh clone | `ci: 12 passed, 0 failed`, 12 minutes |
| `signoff run --release`, A0 | SIGNOFF PASS, 29 checks, release bars applied, 39 minutes |
| `signoff run --release`, A1 | SIGNOFF PASS, 30 checks, release bars applied, 40 minutes |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the
testbench, coverage and mutants through the sign-off command, the flow
through global placement with its constraint, macro and supply gates, the
equivalence check of that netlist, the early sign-off of the placed design
side by side with the 1 GHz grade and the compact derivative through
placement, each with its early sign-off and floorplan check, the
floorplan and scan checks, and the project's own checks, each with its
failing case, and ends with a line `ci: N passed, M failed`. A fresh clone
of c3f8c78 printed `ci: 12 passed, 0 failed` in 18 minutes (run r31).

| Target | Result |
| --- | --- |
| `make synth`, `place`, `cts`, `route`, `gds` | The A0 layout stages, each saved as a database under `build/vtu` |
| `make GRADE=1ghz ...` | The same targets for the 1 GHz grade, under `build/vtu_1ghz` |
| `make DERIVATIVE=compact ...` | The same targets for the compact derivative, under `build/vtu_compact` |
| `make area-report`, `hold-classes` | Standard-cell area of a final layout by origin, and its hold buffers by endpoint group and cause |
| `make path-groups` | Failing setup endpoints of a final layout by path group, and the SRAM paths |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC, spare-cell map |
| `make check-views`, `check-views-a1` | The views read back as integration will, and A1's against A0's |
| `make views-arc-probe` | One port's model setup arcs against the netlist at several slews, with and without the output-to-output cell arcs of its worst path |
| `make clock-report`, `supply-report` | Clock insertion and skew at each corner; power and IR drop per rail |
| `make signoff` | A0, A1, the 1 GHz grade and the compact derivative from a clean build, their sign-off runs side by side, the layer comparison and the project's checks |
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
- `signoff/pending`: every open item with its figure
