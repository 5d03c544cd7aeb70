# Quillwort-VTU

Quillwort-VTU is the vector address translation unit of each core of a 32-core vector processor:
decoded vector memory operations in, physical segments out to the load-store unit, two a cycle
at every stride, through a 16-entry range TLB and a 4-way, 1,024-entry page TLB in sixteen SRAM
macros. It is one flat ASAP7 block of 59,160 to 60,324 synthesized cells by level, 20 SRAM
macros and spare cells, signed off at 900 MHz as A0 with a metal-only respin A1, and in five
further levels of the same function.

![A0's routed layout: macros, and the wiring on M1 and M2](doc/layout.png)

A0's routed layout of release 1.8 (run r49), drawn with the macros and the wiring on M1 and M2
alone. The floorplans are in [doc/floorplan.png](doc/floorplan.png) and, for the
register-file version, [doc/floorplan_rf.png](doc/floorplan_rf.png); every picture's command is
in the integration notes, section 15.

## Targets, A0 and A1

Each figure names its run, which the run table in `runs/` lists. Section 13 of the integration
notes gives every level against each target.

| Target | Specification | A0, `vtu` | A1, `vtu_a1` |
| --- | --- | --- | --- |
| Setup | 1.111 ns at SS, 0.63 V, 100 C, 5% OCV, 30 ps | +39.5 ps func; shift: reset recovery +213.5 ps, the worst (r49) | +40.5 ps (r49) |
| Hold | 8 ps uncertainty, at FF and SS | +8.9 ps FF, +30.4 ps SS (r49) | +8.9 ps FF (r49) |
| Clock tree | pin slew at most 60 ps at TT, port registers near the mean | slew 28.9 ps, port skew 27.8 ps (r49) | A0's tree (r49) |
| Port budgets | west 500, east 450, north 610 ps, south 1.1 ns | met, sdc check passes (r49) | met (r49) |
| Latency, range / page hit | at most 12 / 15 cycles | 12 / 15 (r49) | 12 / 15 (r49) |
| Extra cycles, strided / unit | 0 at every stride | 0 / 0 (r49) | 0 / 0 (r49) |
| AXI at a core reset | no access taken in reset | none taken (r49) | none taken (r49) |
| Die area | at most 28,600 um2 | 28,339.3 um2 (r49) | A0's (r49) |
| Utilization | 52% +- 3 at the start, spares included | 51.9% at the floorplan, 54.1% placed (r49) | A0's (r49) |
| SLVT share | at most 25% | 0% (r49) | 0% (r49) |
| Static IR drop | at most 3% a rail at SS | 2.22% (r49) | 2.22% (r49) |
| Power | func at SS, workload | 98.7 mW (r49) | 98.7 mW (r49) |
| Spare cells | at least 2%, in every 25 um square | 2.96% (r49) | A0's, 3 used (r49) |
| Size | about 50,000 instances, 20 macros | 60,277 cells (r49) | 60,314 cells (r49) |
| Scan | 16 + 1 chains, at most 820 flops, all shift | 816 or 817 flops, 13,884 in all; all shift (r49) | A0's chains (r49) |
| Routing, DRC, LVS | M2 to M7 by plan, clean | clean (r50) | clean (r50) |
| Mutants, coverage | 26 of 30, control 14 of 20; 90% of lines and branches | 27 of 30, 20 of 20; 99.6%, 99.2% (r50) | the same (r50) |
| Reset from X | no control output unknown | none (r49) | none (r49) |
| Views | read back within 3 ps of the netlist | pass, at most 0.94 ps optimistic (r49) | pass (r49) |
| Respin | layers below V1 unchanged; A1 nets 150 ps | A1 nets at least 594.0 ps (r49) | 0 of 19 layers differ (r49) |

## Levels

Every level keeps A0's ports and port budgets, and the A1 steppings add A1's control bits
(integration notes, section 6). Figures are at the workload in mode func: setup at SS, hold at
FF, the IR drop of the worst rail, and the synthesized standard cells of the sign-off record.
Setup, hold, power and cells are the level's row of `runs/signoff.csv`, rounded. Utilization is
at placement, against the level's own target.

| Level | Sets it apart | Limits unlike A0's | Setup | Hold | Power | IR drop | Utilization | SLVT | Spares | Cells | Signed off | Release |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `vtu` | A0, 900 MHz | none | +39.5 ps (r49) | +8.9 ps (r49) | 98.7 mW (r49) | 2.22% (r49) | 54.1% of 52% (r49) | 0% (r49) | 2.96% (r49) | 60,277 (r49) | r50 | 1.8 |
| `vtu_a1` | A0 respun in metal | A0's layers below V1 | +40.5 ps (r49) | +8.9 ps (r49) | 98.7 mW (r49) | 2.22% (r49) | A0's | 0% (r49) | 2.96%, 3 used (r49) | 60,314 (r49) | r50 | 1.8 |
| `vtu_1ghz` | A0's RTL and die at 1 GHz | 1.000 ns | +15.9 ps (r49) | +8.4 ps (r49) | 107.6 mW (r49) | 2.43% (r49) | 54.2% of 52% (r49) | 9.1% placed (r49) | 2.96% (r49) | 60,010 (r49) | r50 | 1.8 |
| `vtu_compact` | A0's RTL, die 12% smaller | 25,170 um2 | +34.7 ps (r49) | +7.4 ps (r49) | 98.6 mW (r49) | 2.09% (r49) | 65.3% of 63% (r49) | 0% (r49) | 2.87% (r49) | 60,277 (r49) | r50 | 1.8 |
| `vtu_lp` | SRAM clocks gated | 55 mW | +29.6 ps (r49) | +6.6 ps (r49) | 43.1 mW (r49) | 0.43% (r49) | 54.3% of 53% (r49) | 0% (r49) | 2.94% (r49) | 60,284 (r49) | r50 | 1.8 |
| `vtu_lp_a1` | `vtu_lp` respun in metal | 55 mW; its layers below V1 | +29.6 ps (r49) | +6.6 ps (r49) | 43.1 mW (r49) | 0.43% (r49) | A0's | 0% (r49) | 2.94%, 3 used (r49) | 59,160 (r49) | r50 | 1.8 |
| `vtu_rf` | `vtu_lp`, page TLB in register files | 55 mW | +44.4 ps (r49) | +9.8 ps (r49) | 43.2 mW (r49) | 0.43% (r49) | 53.1% of 51% (r49) | 0% (r49) | 2.87% (r49) | 60,324 (r49) | r50 | 1.8 |

Peaks, insertion, hold buffers, scan counts, model differences and crossings are in the
integration notes: sections 2 to 7 for A0 and A1, 8 to 12 for the other levels, one a level, and
section 13 for every target.

## Status

Release 1.8 lays every level out again in outlines derived from 52% starting utilization with
release 1.7's netlist, within the specification's new area limits (28,600 um2, and 25,170 um2
for the compact derivative). Every utilization target, the 820-flop chain limit and the views'
3 ps tolerance are met, and `signoff/pending` holds no row. The RTL is release 1.7's (a301f2f).
What changed is in the flow and the project's scripts:

- The outlines: A0's core is 262.224 x 105.03 um in a die of 264.384 x 107.19 um, and the
  derivative's sides are A0's times the square root of 0.88. Every level places release 1.0's
  pin table in its order, scaled to its own edges.
- Scan: chain 16 takes the core flops nearest the AXI domain's ahead of its 86 AXI flops, so
  all 17 chains hold 816 or 817 flops; it crosses once, from `clk` to `axi_clk`, with no lockup
  latch.
- Each input buffer stands beside its pin and is kept through later repair, which brings every
  arc of the views within 0.94 ps of the netlist (r49, A0).
- The A1 slack report times the respin's nets at the slow corner with parasitics extracted for
  timing, at the pins where the force-miss gate goes; before, it read the slow corner without
  the extracted wires and took the hit registers' whole D cones.

A clean checkout of 9aaafde, whose build inputs this release keeps, rebuilt all seven levels
with `make signoff SIGNOFF_RUN_FLAGS=--release` (r50), so every sign-off run applied the release
bars. Every level has SIGNOFF PASS under the release bars, every record check passed against the
r49 rows, every project check passed, the release checksums are 21 of 21 equal, and the target
exited 0. `rtl/lp/` and `rtl/rf/` hold only the changes that their `changes.patch`
lists, checked in CI. Release 1.8 is 1f7e57b; its CI on a fresh clone with an empty home and
build folder passes, 22 steps in 13 minutes. Scripts and patches of the earlier layouts' respins apply to the new A0s
as they stand, so none was set aside.

Known weaknesses, none failing a check (integration notes, section 14):

- Three mutants of the main draw survive, with no effect that the interface specification rules out; the control draw is caught in full (r50).
- A0's bench cannot reach the dormant trim logic; A1's covers it.
- Chain 16 crosses from `clk` to `axi_clk` in shift with no lockup latch; its hold there is +68.8 ps at FF in the block (r49), so the two clock ports may skew by at most that much in shift, `axi_clk` late.
- A0's clock tree is tall and its SRAM clock pins arrive well after the flops; one tag macro hangs 73.0 um from its tree parent (r49).
- The grade's SRAM clock pins spread over 89.3 ps at SS, and its setup, +15.9 ps, is the smallest of the levels (r49).
- Ten of the derivative's page-TLB macro clock pins have 72 to 148 ps of slew at TT, which sign-off's clock check does not judge (r49).
- The models of the grade and the low-power version put the hold arc of `trim_ready` up to 13.3 ps above the netlist's at SS, within the 15 ps allowed for pessimism (r49).
- With `CTRL[0]` set, the low-power A1 stepping draws 52.4 mW, with 0.46% of IR drop, measured on its layout of run r46 and not again on the r49 layout.
- The register-file version's models differ from the low-power version's by up to 752 ps, and its drop at its peak is the project's solver, scaled (r49).
- The low-power version's saving rests on the kit's macro models.
- The grade has no spare sets beside its A1 nets but the grid's; the grade, the derivative and the register-file version have no A1 stepping.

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
| 1.7 | d480e74 | The mended page TLB at every level, its tests, A0 on release 1.0's pins | r46, r47 |
| 1.8 | 1f7e57b | Outlines at 52%, 17 chains within 820, views within 3 ps, release bars | r48, r49, r50 |

## Building, testing and signing off

The installed `signoff` command is the project's sign-off; only its SIGNOFF PASS counts.
Synthesis, place and route, simulation and equivalence run on the tools that
[tools/README.rst](tools/README.rst) lists, with the step each runs; the flow is
OpenROAD-flow-scripts with the project's scripts as hooks. The test command is `make ci` (called
by `.ci/run`), which ends with `ci: N passed, M failed`. Make `build/` a link to a folder under
`/var/cache`.

`make signoff` builds every level and signs them off two at a time with six jobs each: at most 18.8 GB
a run and 115 minutes on 15 cores (run r50, whose record gives each run's peak). `SIGNOFF_RUN_FLAGS=--release` applies the
release bars in the same runs.

| Target | Result |
| --- | --- |
| `make synth`, `place`, `cts`, `route`, `gds`, `views` | A0's stages under `build/vtu`; `GRADE=1ghz` or `DERIVATIVE=compact`, `lp`, `rf` for the others |
| `make signoff`; `a1-eco`, `a1-views`, `a1-signoff`, `a1-slack` | Every level signed off with the project's checks; the A1 respin, with `DERIVATIVE=lp` for the low-power one |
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