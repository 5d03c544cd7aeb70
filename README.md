# Quillwort-VTU

Quillwort-VTU is the vector address translation unit of each core of a 32-core vector processor:
decoded vector memory operations in, physical segments out to the load-store unit, two a cycle
at every stride, through a 16-entry range TLB and a 4-way, 1,024-entry page TLB in sixteen SRAM
macros. It is one flat ASAP7 block of 59,160 to 60,324 synthesized cells by level, 20 SRAM
macros and spare cells, signed off at 900 MHz as A0 with a metal-only respin A1, and in five
further levels of the same function.

![A0's routed layout: macros, and the wiring on M1 and M2](doc/layout.png)

A0's routed layout of release 1.7 (run r46), drawn with the macros and the wiring on M1 and M2
alone. The floorplans are in [doc/floorplan.png](doc/floorplan.png) and, for the
register-file version, [doc/floorplan_rf.png](doc/floorplan_rf.png); every picture's command is
in the integration notes, section 15.

## Targets, A0 and A1

Each figure names its run, which the run table in `runs/` lists. Section 13 of the integration
notes gives every level against each target.

| Target | Specification | A0, `vtu` | A1, `vtu_a1` |
| --- | --- | --- | --- |
| Setup | 1.111 ns at SS, 0.63 V, 100 C, 5% OCV, 30 ps | +36.6 ps func; shift +5.47 ns, reset recovery +373.6 ps (r47) | +36.6 ps (r46) |
| Hold | 8 ps uncertainty, at FF and SS | +9.0 ps FF, +29.1 ps SS (r46) | +9.0 ps FF (r46) |
| Clock tree | pin slew at most 60 ps at TT, port registers near the mean | slew 27.3 ps, port skew 32.3 ps (r46) | A0's tree (r46) |
| Port budgets | west 500, east 450, north 610 ps, south 1.1 ns | met, sdc check passes (r46) | met (r46) |
| Latency, range / page hit | at most 12 / 15 cycles | 12 / 15 (r46) | 12 / 15 (r46) |
| Extra cycles, strided / unit | 0 at every stride | 0 / 0 (r46) | 0 / 0 (r46) |
| AXI at a core reset | no access taken in reset | none taken (r46) | none taken (r46) |
| Die area | at most 26,490 um2 | 26,481.9 um2 (r46) | A0's (r46) |
| Utilization | 52% at the start, spares included | 59.8% placed, missed (r46) | A0's (r46) |
| SLVT share | at most 25% | 0% (r46) | 0% (r46) |
| Static IR drop | at most 3% a rail at SS | 2.06% (r46) | 2.06% (r46) |
| Power | func at SS, workload | 98.8 mW (r46) | 98.8 mW (r46) |
| Spare cells | at least 2%, in every 25 um square | 2.97% (r46) | A0's, 3 used (r46) |
| Size | about 50,000 instances, 20 macros | 60,277 cells (r46) | 60,314 cells (r46) |
| Scan | 16 + 1 chains, at most 820 flops, all shift | 863 flops, missed; AXI 86; all shift (r46) | A0's chains (r46) |
| Routing, DRC, LVS | M2 to M7 by plan, clean | clean (r47) | clean (r47) |
| Mutants, coverage | 26 of 30, control 14 of 20; 90% of lines and branches | 27 of 30, 20 of 20; 99.6%, 99.2% (r47) | the same (r47) |
| Reset from X | no control output unknown | none (r47) | none (r47) |
| Respin | layers below V1 unchanged; A1 nets 150 ps | A1 nets 376.9 ps (r46) | 0 of 19 layers differ (r46) |

## Levels

Every level keeps A0's ports and port budgets, and the A1 steppings add A1's control bits
(integration notes, section 6). Figures are at the workload in mode func: setup at SS, hold at
FF, the IR drop of the worst rail, and the synthesized standard cells of the sign-off record.
Setup, hold, power and cells are the level's row of `runs/signoff.csv`, rounded.

| Level | Sets it apart | Limits unlike A0's | Setup | Hold | Power | IR drop | SLVT | Spares | Cells | Signed off | Release |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `vtu` | A0, 900 MHz | none | +36.6 ps (r46) | +9.0 ps (r46) | 98.8 mW (r46) | 2.06% (r46) | 0% (r46) | 2.97% (r46) | 60,277 (r46) | r47 | 1.7 |
| `vtu_a1` | A0 respun in metal | A0's layers below V1 | +36.6 ps (r46) | +9.0 ps (r46) | 98.8 mW (r46) | 2.06% (r46) | 0% (r46) | 2.97%, 3 used (r46) | 60,314 (r46) | r47 | 1.7 |
| `vtu_1ghz` | A0's RTL and die at 1 GHz | 1.000 ns | +18.1 ps (r46) | +8.3 ps (r46) | 107.6 mW (r46) | 2.26% (r46) | 9.0% routed (r46) | 3.00% (r46) | 60,010 (r46) | r47 | 1.7 |
| `vtu_compact` | A0's RTL, die 12% smaller | 23,300 um2 | +27.9 ps (r46) | +4.5 ps (r46) | 98.5 mW (r46) | 2.23% (r46) | 0% (r46) | 2.98% (r46) | 60,277 (r46) | r47 | 1.7 |
| `vtu_lp` | SRAM clocks gated | 55 mW | +52.2 ps (r46) | +6.0 ps (r46) | 43.2 mW (r46) | 0.49% (r46) | 0% (r46) | 2.96% (r46) | 60,284 (r46) | r47 | 1.7 |
| `vtu_lp_a1` | `vtu_lp` respun in metal | 55 mW; its layers below V1 | +52.9 ps (r46) | +6.0 ps (r46) | 43.2 mW (r46) | 0.49% (r46) | 0% (r46) | 2.96%, 3 used (r46) | 59,160 (r46) | r47 | 1.7 |
| `vtu_rf` | `vtu_lp`, page TLB in register files | 55 mW | +47.4 ps (r46) | +6.3 ps (r46) | 43.2 mW (r46) | 0.58% (r46) | 0% (r46) | 3.06% (r46) | 60,324 (r46) | r47 | 1.7 |

Peaks, insertion, hold buffers, scan counts, model differences and crossings are in the
integration notes: sections 2 to 7 for A0 and A1, 8 to 12 for the other levels, one a level, and
section 13 for every target.

## Status

Release 1.7 carries two mended defects of the page TLB into every level: a fill now takes a free
way of its own set, so each set holds four pages, and an operation whose first element hits the
page TLB sends its first segment by edge 15 while a later page of its first sub-group is walked.
The RTL changed at a301f2f, and every level was synthesized and laid out again (r46); A1 and the
low-power A1 stepping were made again on their new A0s, with no layer below V1 changed. Every
level in A0's outline keeps release 1.0's pins, and the derivative scales them. `rtl/lp/` and `rtl/rf/` hold only the changes that their
`changes.patch` lists, checked in CI. Each figure on this page is that of the run it names, and
the run table gives each run's commit.

A clean checkout of b0ffd1b, whose build inputs this release keeps, rebuilt all seven levels
with `make signoff` (r47): every level has SIGNOFF PASS, every record check passed against r46's
rows, and the release checksums are 21 of 21 equal. The target ended with exit 2 because the
views check fails on A0 and A1, as listed below; every other project check passed or, for the
floorplan check, ended OPEN on listed items. The release bars (`signoff run --release`) were not
run. The A1 patches and scripts apply to the new A0s as they stand, so no ECO script or patch
of the earlier layouts was set aside. Release 1.7 is d480e74; its CI on a fresh clone with an
empty home and build folder passes, 22 steps in 9 minutes.

Open, each listed in `signoff/pending` with its figure and cause, so the project's floorplan
check ends OPEN, the views check fails, and the design is not signed off against these targets:

- Utilization at placement is 58.7% to 60.0% in A0's die against 52%, 53% or 51% +- 3, and 72.6% in the derivative's die against 63% +- 3: the mended page TLB adds 877 flops and their logic, and every die is held to its area limit (r46).
- The longest core-domain scan chain holds 863 or 864 flops against 820, since the 16 chains of the port list carry about 13,800 scan flops (r46).
- The views of A0 and A1 are 3.04 and 3.05 ps optimistic on the setup arc of `seg_ready` at SS, against the views check's 3 ps, so `make check-views` fails on both; a chip that times them from the views must add 3.05 ps there (r46).

Known weaknesses, none failing a check (integration notes, section 14):

- Three mutants of the main draw survive, with no effect that the interface specification rules out; the control draw is caught in full (r46).
- A0's bench cannot reach the dormant trim logic; A1's covers it.
- A0's clock tree is tall, 325.7 ps at SS; one tag macro hangs 58.7 um from its tree parent (r46).
- The grade has the smallest setup, +18.1 ps, and its SRAM clock pins spread over 74.2 ps at SS (r46).
- The derivative's hold, +4.5 ps, rests on the repair's margins; its queue macros' clock pins have up to 152 ps of slew at TT, which sign-off's clock check does not judge (r46).
- The low-power version's saving rests on the kit's macro models.
- With `CTRL[0]` set, the low-power A1 stepping draws 52.4 mW, with 0.46% of IR drop (r46).
- The register-file version's models differ from the low-power version's by up to 439 ps, and its drop at its peak is the project's solver, scaled (r46).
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
| 1.7 | d480e74 | The mended page TLB at every level, its tests, A0 on release 1.0's pins, open items | r46, r47 |

## Building, testing and signing off

The installed `signoff` command is the project's sign-off; only its SIGNOFF PASS counts.
Synthesis, place and route, simulation and equivalence run on the tools that
[tools/README.rst](tools/README.rst) lists, with the step each runs; the flow is
OpenROAD-flow-scripts with the project's scripts as hooks. The test command is `make ci` (called
by `.ci/run`), which ends with `ci: N passed, M failed`. Make `build/` a link to a folder under
`/var/cache`.

`make signoff` builds every level and signs them off two at a time with six jobs each: about 37
GB and 108 minutes on 15 cores (run r47, whose section 2 gives each run's peak).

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