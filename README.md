# Quillwort-VTU

Quillwort-VTU is the vector address translation unit of each core of a 32-core vector processor:
decoded vector memory operations in, physical segments out to the load-store unit, two a cycle
at every stride, through a 16-entry range TLB and a 4-way, 1,024-entry page TLB in sixteen SRAM
macros. It is one flat ASAP7 block of 52,856 to 55,095 synthesized cells by level, 20 SRAM
macros and spare cells, signed off at 900 MHz as A0 with a metal-only respin A1, and in five
further levels of the same function.

![A0's routed layout: macros, and the wiring on M1 and M2](doc/layout.png)

A0's routed layout, which release 1.0 ships, redrawn in run r45 with the macros and the wiring
on M1 and M2 alone. The floorplans are in [doc/floorplan.png](doc/floorplan.png) and, for the
register-file version, [doc/floorplan_rf.png](doc/floorplan_rf.png); every picture's command is
in the integration notes, section 15.

## Targets, A0 and A1

Each figure names its run, which the run table in `runs/` lists. Section 13 of the integration
notes gives every level against each target.

| Target | Specification | A0, `vtu` | A1, `vtu_a1` |
| --- | --- | --- | --- |
| Setup | 1.111 ns at SS, 0.63 V, 100 C, 5% OCV, 30 ps | +60.5 ps func, +411 ps shift (r16) | +60.5 ps (r36) |
| Hold | 8 ps uncertainty, at FF and SS | +5.4 ps FF, +20.2 ps SS (r16) | +5.4 ps FF (r36) |
| Clock tree | pin slew at most 60 ps at TT, port registers near the mean | slew 27.1 ps, port skew 16.5 ps (r16) | A0's tree (r24) |
| Port budgets | west 500, east 450, north 610 ps, south 1.1 ns | met, sdc check passes (r16) | met (r16) |
| Latency, range / page hit | at most 12 / 15 cycles | 12 / 15 (r16) | 12 / 15 (r16) |
| Extra cycles, strided / unit | 0 at every stride | 0 / 0 (r16) | 0 / 0 (r16) |
| AXI at a core reset | no access taken in reset | none taken (r16) | none taken (r16) |
| Die area | at most 26,490 um2 | 26,481.9 um2 (r16) | A0's (r16) |
| SLVT share | at most 25% | 0% (r16) | 0% (r16) |
| Static IR drop | at most 3% a rail at SS | 2.06% (r16) | 2.06% (r24) |
| Power | func at SS, workload | 98.7 mW (r36) | 98.7 mW (r36) |
| Spare cells | at least 2%, in every 25 um square | 2.84% (r15) | A0's, 3 used (r15) |
| Size | about 50,000 instances, 20 macros | 52,856 cells (r36) | 53,135 cells (r36) |
| Scan | 16 + 1 chains, at most 820 flops, all shift | 804 or 805 flops, AXI 86 (r16) | A0's chains (r16) |
| Routing, DRC, LVS | M2 to M7 by plan, clean | clean (r16) | clean (r16) |
| Mutants, coverage | 26 of 30, control 14 of 20; 90% of lines and branches | 27 of 30, 18 of 20; 99.6%, 99.2% (r16) | the same (r16) |
| Reset from X | no control output unknown | none (r16) | none (r37) |
| Respin | layers below V1 unchanged; A1 nets 150 ps | A1 nets 329.3 ps (r15) | 0 of 19 layers differ (r16), nets 209.3 ps (r15) |

## Levels

Every level keeps A0's ports and port budgets, and the A1 steppings add A1's control bits
(integration notes, section 6). Figures are at the workload in mode func: setup at SS, hold at
FF, the IR drop of the worst rail, and the synthesized standard cells of the sign-off record.
Setup, hold, power and cells are the level's row of `runs/signoff.csv`, rounded.

| Level | Sets it apart | Limits unlike A0's | Setup | Hold | Power | IR drop | SLVT | Spares | Cells | Signed off | Release |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `vtu` | A0, 900 MHz | none | +60.5 ps (r36) | +5.4 ps (r36) | 98.7 mW (r36) | 2.06% (r16) | 0% (r16) | 2.84% (r15) | 52,856 (r36) | r16, r36 | 1.0 |
| `vtu_a1` | A0 respun in metal | A0's layers below V1 | +60.5 ps (r36) | +5.4 ps (r36) | 98.7 mW (r36) | 2.06% (r24) | 0% (r16) | 2.84%, 3 used (r15) | 53,135 (r36) | r16, r36 | 1.0 |
| `vtu_1ghz` | A0's RTL and die at 1 GHz | 1.000 ns | +24.9 ps (r38) | +9.2 ps (r38) | 107.7 mW (r38) | 2.25% (r38) | 12.3% routed (r38) | 2.81% (r38) | 53,684 (r38) | r38 | 1.1, 1.4 |
| `vtu_compact` | A0's RTL, die 12% smaller | 23,300 um2 | +29.2 ps (r30) | +6.0 ps (r30) | 98.4 mW (r30) | 2.22% (r30) | 0% (r30) | 2.83% (r30) | 52,856 (r30) | r30 | 1.2 |
| `vtu_lp` | SRAM clocks gated | 55 mW | +41.5 ps (r34) | +6.1 ps (r34) | 43.1 mW (r34) | 0.68% (r34) | 0% (r34) | 3.25% (r34) | 55,095 (r34) | r34 | 1.3 |
| `vtu_lp_a1` | `vtu_lp` respun in metal | 55 mW; its layers below V1 | +41.5 ps (r37) | +6.1 ps (r37) | 43.1 mW (r37) | 0.68% (r37) | 0% (r37) | 3.25%, 3 used (r37) | 53,329 (r37) | r37 | 1.4 |
| `vtu_rf` | `vtu_lp`, page TLB in register files | 55 mW | +17.4 ps (r42) | +7.8 ps (r42) | 43.2 mW (r42) | 0.42% (r42) | 0% (r42) | 2.90% (r42) | 54,617 (r42) | r42 | 1.5 |

Peaks, insertion, hold buffers, scan counts, model differences and crossings are in the
integration notes: sections 2 to 7 for A0 and A1, 8 to 12 for the other levels, one a level, and
section 13 for every target.

## Status

Closed at release 1.6, 257681f: every level has SIGNOFF PASS and the release bars, and a clean
checkout of 1fb9279 rebuilt all seven with exit 0, release checksums 21 of 21 equal (r43). The
builds of run r45, from the build inputs of release 1.5, gave the same 21 checksums.
`signoff/pending` is empty. The RTL is frozen at 5f97244 with the AXI reset change of 811cf66
(design review record, V1, V6, V7 and V12); `rtl/lp/` and `rtl/rf/` hold only the changes that
their `changes.patch` lists, checked in CI. Each figure on this page is that of the run it
names, and the run table gives each run's commit; the release 1.5 figures stand for release 1.6
since no build input changed (r45), and r44's is the one figure added. CI of 257681f passes, 22
steps in 8 minutes (r45).

Open, and known weaknesses, none failing a check (integration notes, section 14):

- Three mutants of the main draw and two of the control draw survive, with no effect that the interface specification rules out (r11, r15).
- A0's bench cannot reach the dormant trim logic; A1's covers it.
- A0's clock tree is tall, 328.0 ps at SS; one tag macro hangs 101.5 um away (r15).
- The grade's SRAM clock pins spread over 75.9 ps at SS (r38).
- The derivative's hold at FF rests on the repair's margins, its setup is half of A0's (r30).
- The low-power version's SRAM clock pins arrive 16.5 ps after its flops; its saving rests on the kit's macro models (r34).
- With `CTRL[0]` set, the low-power A1 stepping draws 50.9 mW (r40), with 0.52% and 0.69% of IR drop (r44).
- The register-file version has the smallest setup, +17.4 ps, and its models differ from the low-power version's by up to 398 ps (r42).
- The register-file version's drop at its 137.8 mW peak is the project's solver, scaled (r42).
- The grade has no spare sets beside its A1 nets but the grid's; the grade, the derivative and the register-file version have no A1 stepping (r38, r42).

## Releases

| Release | Commit | Adds | Run record |
| --- | --- | --- | --- |
| 1.0 | dd5edb3 | A0 and A1 with their views | r16 |
| 1.1 | d00b284 | The 1 GHz grade | r24, r26 |
| 1.2 | c3f8c78 | The compact derivative | r31 |
| 1.3 | 25dfe15 | The low-power version | r35 |
| 1.4 | 9d64ee1 | The low-power A1 stepping, the grade without full adders, release checksums | r39 |
| 1.5 | 253f180 | The register-file version, force-miss power, sign-off memory | r42, r43 |
| 1.6 | 257681f | This page, the pictures, the force-miss IR drop; no build input changed | r44, r45 |

## Building, testing and signing off

The installed `signoff` command is the project's sign-off; only its SIGNOFF PASS counts.
Synthesis, place and route, simulation and equivalence run on the tools that
[tools/README.rst](tools/README.rst) lists, with the step each runs; the flow is
OpenROAD-flow-scripts with the project's scripts as hooks. The test command is `make ci` (called
by `.ci/run`), which ends with `ci: N passed, M failed`. Make `build/` a link to a folder under
`/var/cache`.

`make signoff` builds every level and signs them off two at a time with six jobs each: about 38
GB and 3 hours 17 minutes on 15 cores with the machine to itself (run r43, whose section 2 gives
each run's peak).

| Target | Result |
| --- | --- |
| `make synth`, `place`, `cts`, `route`, `gds`, `views` | A0's stages under `build/vtu`; `GRADE=1ghz` or `DERIVATIVE=compact`, `lp`, `rf` for the others |
| `make signoff`; `a1-eco`, `a1-views`, `a1-signoff` | Every level signed off with the project's checks; the A1 respin, with `DERIVATIVE=lp` for the low-power one |
| `make check-checksums`, `readme-levels`, `lp-copies`, `rf-copies`, `rf-ram-test` | Final files against the release checksums; this page's levels against `runs/signoff.csv`; RTL copies; the register-file wrapper |
| `make check-views`, `check-views-a1`, `views-arc-probe`, `views-models-report` | Views read back as integration will; one port's arcs; one level's models against another's |
| `make clock-report`, `supply-report`, `area-report`, `hold-classes`, `path-groups`, `power-origin`, `sram-gates`, `peak-supply`, `crossings` | Reports on a final layout: clock, supply, area, hold buffers, path groups, power by origin, macro enables and gates, every macro clock running, page-TLB crossings |
| `make DERIVATIVE=lp force-miss-power`, `force-miss-supply`; `picture`, `floorplan-picture` | The low-power A1 stepping with `CTRL[0]` set: power, IR drop; the pictures in `doc/` |
| `make sim`, `make ci` | The twelve bench runs; everything CI runs |

## Where things are

`rtl/` (with `rtl/lp/` and `rtl/rf/`), `models/`, `tb/` and `constraints/` hold the design;
`flow/` the layout scripts and settings (`flow/compact/`, `flow/lp/`, `flow/rf/` for those
levels) and `eco/` the A1 respin; `signoff/` each level's configuration, limits, `pending` and
console summaries; `runs/` the run table, records, `signoff.csv` and the release checksums;
`scripts/` the project's checks, with their failing inputs in `tests/cases/`; `doc/` the
specifications, integration notes, design review record and pictures; `tools/` all that names
the tools.