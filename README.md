# Quillwort-VTU

Quillwort-VTU is the vector address translation unit of each core of a
32-core vector processor. It takes decoded vector memory operations on a
valid/ready port, walks their elements eleven lanes at a time at every
stride, translates only the pages where elements cross a boundary (two a cycle,
through a 16-entry range TLB in flops and a 4-way, 1,024-entry page TLB in
sixteen SRAM macros), and sends physical segments, two a cycle, to the
load-store unit. It is one flat ASAP7 block with 20 SRAM macros and spare cells,
signed off as A0 (`vtu`) at 900 MHz, its metal-only respin A1 (`vtu_a1`), a 1 GHz
grade of the same RTL, outline and pins (`vtu_1ghz`), a derivative of the
same RTL at 900 MHz in a die 12% smaller (`vtu_compact`), and a low-power
version of A0's function, die and pins whose SRAM clocks are gated
(`vtu_lp`), which also has an A1 stepping (`vtu_lp_a1`), and a register-file
version of the low-power one whose page TLB stands in sixteen two-port
register files (`vtu_rf`).

![Routed layout of A0](doc/layout.png)

The routed A0 layout of run r15, which release 1.0 ships, drawn by `make picture`.
The register-file version's routed layout of run r41, which release 1.5 ships, is in
[doc/layout_rf.png](doc/layout_rf.png), drawn by `make DERIVATIVE=rf picture DEF=build/vtu_rf/final/vtu.def
PICTURE_RESOLUTION=0.45` (run r43).

## Targets and results

The table sets each target of the specification against each level's result,
with the run that measured it. A0 and A1 are from run r16, `make signoff` on a
clean checkout of dd5edb3 (RTL of 5f97244), the grade from r38 (commit 4e5d099),
the derivative from r30 (settings of eec13aa), the low-power version from
r34 (commit a71af97, its build 6 of run r33), its A1 stepping from r37 (commit e193e24), and the
register-file version from r42, the sign-off run of the layout of run r41 (build inputs of
b948183, RTL of 273822f), which the clean-checkout `make signoff` of 1fb9279 rebuilt byte for byte in run r43. Release 1.5 is
253f180, which differs from 1fb9279 only in two CI checks that `make signoff` does not run (the
equivalence check's job file and the peak-memory case). A level's own limit comes first in its cell.

| Target | Specification | `vtu` | `vtu_a1` | `vtu_1ghz` | `vtu_compact` | `vtu_lp` | `vtu_lp_a1` | `vtu_rf` |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Setup | at SS, 0.63 V, 100 C, 5% OCV, 30 ps, the AXI clock at half the core clock | 1.111 ns: +60.5 ps in func, +411 ps in shift, TT and FF met (r16) | 1.111 ns: +60.5 ps in func (r16) | 1.000 ns: +24.9 ps in func, +373 ps in shift, TT and FF met (r38) | 1.111 ns: +29.2 ps in func, +465.9 ps in shift, TT and FF met (r30) | 1.111 ns: +41.5 ps in func, +336 ps in shift, TT and FF met (r34) | 1.111 ns: +41.5 ps in func, +336 ps in shift, TT and FF met (r37) | 1.111 ns: +17.4 ps in func, +385 ps in shift, TT and FF met (r42) |
| Hold | 8 ps uncertainty, FF and SS | +5.4 ps at FF, +20.2 ps at SS (r16) | +5.4 ps at FF (r16) | +9.2 ps at FF, +24.5 ps at SS (r38) | +6.0 ps at FF, +24.2 ps at SS (r30) | +6.1 ps at FF, +25.2 ps at SS (r34) | +6.1 ps at FF, +25.2 ps at SS (r37) | +7.8 ps at FF, +25.3 ps at SS (r42) |
| Clock tree | pin slew at most 60 ps at TT, port registers near the mean | slew 27.1 ps, port skew 16.5 ps (r16), mean insertion 328.0 ps at SS (r15) | A0's tree and figures (r24) | slew 27.2 ps, port skew 20.1 ps, insertion 235.1 ps (r38) | slew 35.6 ps, port skew 16.5 ps, insertion 267.6 ps (r30) | slew 38.3 ps, port skew 17.4 ps, insertion 260.7 ps, SRAM clock pins 55.9 ps of slew at most (r34) | the version's tree and SRAM clock gates, unchanged: slew 38.3 ps, port skew 17.4 ps (r37) | slew 31.5 ps, port skew 18.6 ps, insertion 257.8 ps, 40 macro clock pins 42.3 ps of slew at most (r42) |
| Port budgets | 500/450 ps west and east, 610 ps north, 1.1 ns south | as stated, sdc check passes (r16) | the same (r16) | the same in ps (r38) | A0's (r30) | A0's (r34) | A0's (r37) | A0's (r42) |
| Latency, range / page hit | at most 12 / 15 cycles | 12 / 15 (r16) | 12 / 15 (r16) | 12 / 15 (r38) | 12 / 15 (r30) | 12 / 15 (r34) | 12 / 15 (r37) | 12 / 15 (r42) |
| Extra cycles, strided / unit | 0 at every stride | 0 / 0, over 101 pairs with 60 of stride 0, overlapping or negative with split elements (r15) | 0 / 0 (r16) | 0 / 0 (r38) | 0 / 0 (r30) | 0 / 0 (r34) | 0 / 0 (r37) | 0 / 0 (r42) |
| AXI at a core reset | no access taken while the core domain is in reset | none taken, one response for each access in flight (testbench `core_reset`, r16) | the same bench on A1's RTL (r16) | the same RTL and bench (r38) | the same RTL and bench (r30) | the same bench on its RTL (r34) | the same bench on its RTL (r37) | the same bench on its RTL (r42) |
| Outline | die area at most the level's limit, utilization following from the die | at most 26,490 um2: 26,481.9 um2, core frozen at 253.26 x 101.52 um (r16), 51.7% at the floorplan against the plan's 52%, 54.1% placed (r15, the latter not reproduced in r27) | A0's limit and layout (r16) | A0's limit, die and pins, 54.7% placed (r38) | at most 23,300 um2: 23,297.8 um2, 241.704 x 96.39 um, A0's pins in order, 62.7% at the floorplan, which follows from its smaller die (design specification, section 9.2), 65.8% placed, 66.9% routed (r30) | A0's limit, die and pins, abstract equal to A0's; 52.7% at the floorplan, which A0's die gives for its netlist (design specification, section 10), 55.3% placed (r34) | the version's layout, 0 changes in placement, outline and pins (r37) | A0's limit, die and pins, abstract pins equal to A0's; 51.1% at the floorplan, 53.5% placed, 54.9% routed (r41) |
| SLVT share | at most 25% | 0% (r16) | 0% (r16) | 10.4% placed, 12.3% routed (r38) | 0% (r30) | 0% (r34) | 0% (r37) | 0% (r42) |
| Static IR drop | within 3% per rail at SS | 2.06%, 13.0 mV (r16) | 2.06% (r24) | 2.25%, 14.2 mV (r38) | 2.22%, 14.0 mV (r30) | 0.52% VDD, 0.68% VSS at the workload; 2.30% and 2.04% at the peak, every SRAM clocked (r34) | 0.52% VDD, 0.68% VSS at the workload; 2.30% and 2.04% at the peak (r37) | 0.40% VDD, 0.42% VSS at the workload; 2.05% and 1.77% at the peak, every macro clock running (r42) |
| Power | mode func at SS, workload activity | 98.7 mW, 87.9 mW in the macros (r16) | 98.7 mW (r16) | 107.7 mW, 94.4 mW in the macros (r38) | 98.4 mW, 87.9 mW in the macros (r30) | at most 55 mW: 43.1 mW, 32.6 mW in the macros; 98.7 mW at the peak (r34) | at most 55 mW: 43.1 mW with `CTRL[0]` clear (r37); 50.9 mW with it set (r40) | at most 55 mW: 43.2 mW, 32.6 mW in the macros; 137.8 mW at the peak (r42) |
| Spare cells | at least 2%, in every 25 um square | 1,710, 2.84% of 60,134 placed instances (r15) | A0's, three of them used (r15) | 1,722, 2.81% of 61,333 (r38) | 1,716, 2.83% of 60,657 (r30) | 2,040, 3.25% of 62,689 (r34) | the version's, three of them used, at least 9 left in every 25 um square (r37) | 1,824, 2.90% of 62,912 placed instances (r42) |
| Size, synthesized cells from the sign-off record | about 50,000 instances, 20 macros (hold buffers for area recovery) | 52,856 synthesized, 63,381 routed (r16), 2,256 hold buffers of 167.5 um2 (r27) | 53,135 synthesized (r16), hold buffers not measured (r27) | 53,684 synthesized without full adders, 64,306 routed (r38) | 52,856 synthesized, 62,144 routed, 1,039 hold buffers of 70.6 um2 (r30) | 55,095 synthesized, 64,874 routed, 1,672 hold buffers of 123.2 um2 (r34) | 53,329 synthesized, the version's 64,874 routed (r37) | 54,617 synthesized, 65,290 routed, 1,695 hold buffers of 124.6 um2 (r42) |
| Scan | 16 core chains and 1 AXI, at most 820 flops, every chain shifts | 804 or 805 flops, AXI 86, 12,957 flops shift (r16) | A0's chains, not shifted (r16) | 804 or 805 flops, AXI 86, every chain shifts (r38) | 804 or 805 flops, AXI 86, 12,958 flops shift (r30) | 807 or 808 flops, AXI 86, 13,012 flops shift (r34) | the version's chains, 13,012 flops shift (r37) | 805 or 806 flops, AXI 86, 12,976 flops shift (r42) |
| Routing, DRC, LVS | signals on M1 to M7 (M2 to M7 by plan), clean | M2 to M7, clean (r16) | M2 to M7, clean (r16) | M2 to M7, clean (r38) | M2 to M7, clean (r30) | M2 to M7, clean (r34) | M2 to M7, clean (r37) | M2 to M7, clean (r42) |
| Mutants, coverage | 26 of 30, control 14 of 20, 90% of lines and branches | 27 of 30, control 18 of 20, lines 99.6%, branches 99.2% (r16) | the same (r16) | the same (r38) | the same (r30) | 27 of 30, control 18 of 20, lines 99.6%, branches 99.2% (r34) | 27 of 30, control 18 of 20, lines 99.6%, branches 99.2% (r37) | 27 of 30, control 18 of 20, lines 99.6%, branches 99.2% (r42) |
| Reset from X | no control output unknown after reset | none unknown (r16) | none unknown (r37) | none unknown (r38) | none unknown (r30) | none unknown (r34) | none unknown (r37) | none unknown (r42) |
| Views | read back as integration will | pass (r16) | pass, equal to A0's but for three spare connections (r16) | abstract equals A0's, every model arc within the tolerance, `trim_ready` within 0.11 ps (r38) | pass, every model arc within the tolerance (r30) | pass, every model arc within the tolerance (r34) | pass, equal to the version's within 0.44 ps but for three spare connections (r37) | pass, abstract pins and obstructions equal to A0's; about 4,000 tables a corner differ from the low-power version's by more than 3 ps, up to 398 ps, from its own placement and buffering (r42) |
| A1 respin | layers below V1 unchanged, A1 nets at least 150 ps of setup slack | A1 nets 329.3 ps (r15) | 0 of 19 layers differ (r16), A1 nets at least 209.3 ps (r15) | A1 nets at least 190.6 ps, no respin (r38) | A1 nets at least 252.1 ps, no respin (r30) | A1 nets at least 262.9 ps, no respin (r34) | 0 of 19 layers below V1 differ from the version's (r37), changed nets at least 392.1 ps | A1 nets at least 248.9 ps, no respin (r42) |

The synthesized cells are those of the sign-off record (`synth_cells`), which
counts standard cells alone. The synthesis report of the flow also counts the
20 macros, and gives 20 more for every level (53,704 for the grade in run r38).

## Status

The table gives what is closed and what is open, each with its runs.

| Item | State | Runs |
| --- | --- | --- |
| RTL | Frozen at 5f97244 (design review record, V1 and V6), with the AXI reset change of 811cf66 (V7) on the freeze of 9855885 (V12). A later change needs a reason from a report, a review or a failing test. The low-power version's copies in `rtl/lp/` equal A0's files but for the changes that `rtl/lp/changes.patch` lists (`make lp-copies`, in CI) | r15 |
| A0 and A1 | SIGNOFF PASS with 29 and 30 checks, and through the release bars; again from clean checkouts of 9d64ee1 and 1fb9279, with their release layouts byte for byte. Their record rows are now written from sign-off runs of the released layout | r16, r36, r39, r43 |
| 1 GHz grade | Synthesized without full adders since release 1.4, which closes the open model arc of release 1.1 (`grade_view_model_trim_ready`): every arc of its three models is within the tolerance. SIGNOFF PASS with 28 checks, and through the release bars with 29; again from clean checkouts of 9d64ee1 and 1fb9279 | r25, r38, r39, r43 |
| Compact derivative | SIGNOFF PASS with 29 checks, and through the release bars; again from clean checkouts of 9d64ee1 and 1fb9279 | r30, r31, r39, r43 |
| Low-power version | SIGNOFF PASS with 28 checks, and through the release bars with 29; 43.1 mW against the specification's 55 mW; again from clean checkouts of 9d64ee1 and 1fb9279 | r34, r35, r39, r43 |
| Low-power A1 stepping | SIGNOFF PASS with 29 checks, and through the release bars with 30. A1's scripts on the version's routed database, three spares, 0 of 19 layers below V1 changed, 43.1 mW; again from clean checkouts of 9d64ee1 and 1fb9279 | r37, r39, r43 |
| Register-file version | SIGNOFF PASS with 28 checks, and through the release bars; 43.2 mW against the specification's 55 mW, +17.4 ps of setup at SS. Its RTL is the low-power RTL with one memory wrapper in `rtl/rf/`, held to A0's file by `rtl/rf/changes.patch` (`make rf-copies`, in CI), and the wrapper is compared with A0's SRAM in every cycle (`make rf-ram-test`, in CI). Its abstract equals A0's; again from a clean checkout of 1fb9279 | r41, r42, r43 |
| A1 steppings | A0 and the low-power version have an A1 stepping. The grade, the compact derivative and the register-file version have none, though all three carry the spares and provisions | r37, r42 |
| Release checksums | `runs/release_checksums.txt` holds each level's final DEF, netlist and GDS checksum, the GDS with its header dates zeroed, since the writer stamps the time of writing. `make signoff` compares them: 21 of 21 equal from a clean checkout of 1fb9279 | r43 |
| Routed hold repair count | The log now gives every net that the repair changed or added (141 for A0), and how many had lost their wires already; every level's layout is unchanged | r33, r35 |
| `signoff/pending` | Empty | r38 |
| Clean-checkout `make signoff` of 1fb9279 | With the machine to itself: every level's verdict is SIGNOFF PASS, every project check passed and the target exits 0. Each sign-off run's peak memory is in the table below. CI of release 1.5 (253f180) passes, 20 steps in 17 minutes; its runs on 1fb9279 and bc54545 had each failed one step, fixed since (r43) | r43 |

`make signoff` runs the seven levels' sign-off runs two at a time with six
jobs each (`SIGNOFF_RUN_PARALLEL`, `SIGNOFF_RUN_JOBS`). Each run peaks 5 to
14 minutes after it starts, so the peaks of runs side by side may meet, and
three at a time would need 44.6 to 55.6 GB where they met, against the
machine's 47 GB.
With the defaults the target needs about 38 GB, the two largest runs side by side,
and 3 hours 17 minutes on 15 cores with nothing else on the machine; the least free
memory seen was 16.7 GB (r43, `build/signoff-logs/memory.txt`):

| Level | Peak resident GB | Wall, minutes | Least free on the machine, GB |
| --- | --- | --- | --- |
| `vtu` | 15.4 | 41.6 | 16.7 |
| `vtu_a1` | 16.5 | 42.2 | 16.7 |
| `vtu_1ghz` | 17.7 | 34.5 | 18.2 |
| `vtu_compact` | 13.6 | 33.1 | 18.2 |
| `vtu_lp` | 15.6 | 34.9 | 18.6 |
| `vtu_lp_a1` | 19.0 | 34.5 | 18.4 |
| `vtu_rf` | 18.9 | 34.1 | 28.8 |

Known weaknesses, none of which fails a check:

- Three mutants of the main draw and two of the control draw survive with no effect that the interface specification rules out (runs r11 and r15).
- A0's testbench cannot reach the dormant device-memory trim logic, so its mutants there are proved equivalent in A0. A1's testbench covers it.
- A0's clock tree is tall, 328.0 ps of mean insertion at SS through five buffer levels, with the SRAM clock pins 41.8 ps later on average. In A0 and A1 the even bank's way-0 tag macro hangs on a tree parent 101.5 um away, with 48.6 ps of slew at TT (r15). The grade's relay buffers cut the longest hang to 42.7 um and the SRAM clock slew to 38.1 ps.
- The grade's SRAM clock pins spread over 75.9 ps at SS (r38; design review record, X1), and its setup at SS fell from +31.0 to +24.9 ps without full adders.
- The derivative's hold at FF, +6.0 ps, rests on the repair's two margins alone, and the chip's flat timing can read hold inside the block worse than the block alone, by an amount that no run has measured (integration notes, section 9.5). Its setup at SS is about half of A0's. Its west input register still takes 193 hold buffers for a derated gap of 28 ps at FF, and the 4,144 repair buffers of global placement did not fall (r30).
- The low-power version's SRAM clock pins arrive 16.5 ps after its flops on average at SS, the queue's up to 40 ps, and its west input register still takes 346 hold buffers (r34). Its saving rests on the kit's macro models, which charge clock energy at every edge (integration notes, section 10.1).
- With `CTRL[0]` set, the low-power A1 stepping draws 50.9 mW at the workload, measured on its layout with a workload run that sets the bit (r40). The limit of 55 mW is set with the bit clear; the IR drop with the bit set was not computed (integration notes, section 11.3).
- The register-file version's setup at SS, +17.4 ps, is the smallest of the block's levels (r42), and its models differ from the low-power version's by up to 398 ps (integration notes, section 12.4).
- The register-file version's peak with every macro clock running, 137.8 mW, is 39 mW above A0's, since each register file has two clock pins; its drop at the peak rests on the project's own solver scaled by sign-off's ratio at the workload (r42).
- The grade's placement, as release 1.1's, holds no spare sets placed beside the A1 nets, only the grid's own sets, so a respin of the grade would take the nearest grid sets; none has been made (r38).

## Releases

Each release is one commit, and its run record holds the release's checks.

| Release | Commit | Adds | Run record |
| --- | --- | --- | --- |
| 1.0 | dd5edb3 | A0 and A1 with their views | r16 |
| 1.1 | d00b284 | The 1 GHz grade | r24, r26 |
| 1.2 | c3f8c78 | The compact derivative | r31 |
| 1.3 | 25dfe15 | The low-power version | r35 |
| 1.4 | 9d64ee1 | The low-power version's A1 stepping, the grade without full adders, release checksums | r39 |
| 1.5 | 253f180 | The register-file version; force-miss power of the low-power A1 stepping; measured sign-off memory | r42, r43 |

## Tools, building and testing

The installed `signoff` command is the project's sign-off, and only its SIGNOFF
PASS counts as signed off. Synthesis, place and route, simulation and equivalence
run on the tools that [tools/README.rst](tools/README.rst) lists, with the step
that each runs. The flow is OpenROAD-flow-scripts with the project's own scripts as hooks.

The test command is `make ci`, which `.ci/run` calls, and the make targets are listed below. It runs the testbench,
coverage and mutants, the flow through global placement with its gates and
equivalence check, the early sign-off of A0, the grade and the derivative side by
side with the low-power version's, and the project's checks with their failing cases, and ends with `ci: N passed, M failed`.
CI starts from an empty `build/`, which is best made a link to a folder under `/var/cache`.

| Target | Result |
| --- | --- |
| `make synth`, `place`, `cts`, `route`, `gds`, `views` | A0's stages and views under `build/vtu`, the grade's with `GRADE=1ghz`, the derivative's with `DERIVATIVE=compact`, the low-power version's with `DERIVATIVE=lp` and the register-file version's with `DERIVATIVE=rf` |
| `make signoff`, and `a1-eco`, `a1-views`, `a1-signoff`, `a1-layers`, `a1-reports` | Every level from a clean build signed off side by side with the project's checks, and the A1 respin's steps and reports on A0's routed database, or with `DERIVATIVE=lp` on the low-power version's |
| `make check-checksums`, `lp-copies`, `rf-copies`, `rf-ram-test` | Each level's final files against `runs/release_checksums.txt`, the low-power and register-file RTL copies against A0's files with their listed changes, and the register-file wrapper against A0's SRAM in every cycle |
| `make check-views`, `check-views-a1`, `views-arc-probe`, `views-models-report` | The views read back as integration will, one port's model arcs probed, and one level's models against another's |
| `make clock-report`, `supply-report`, `area-report`, `hold-classes`, `path-groups` | Clock, supply, area, hold-buffer and path-group reports on a final layout |
| `make power-origin`, `sram-gates`, `peak-supply`, `crossings` | Workload power by origin and macro port, macro enables and clock gates, power and drop with every macro clock running, and the page-TLB crossing delays at placement |
| `make picture`, `floorplan-picture` | The pictures in `doc/`, the floorplans at one scale |
| `make sim`, `make ci` | The twelve testbench runs, and everything CI runs |

## Where things are

The RTL, SRAM models, testbench and constraints are in `rtl/`, `models/`, `tb/`
and `constraints/` (the low-power version's own RTL files in `rtl/lp/` and the register-file version's in `rtl/rf/`, each with their changes listed in `changes.patch`), the
layout scripts and settings in `flow/` (the derivative's in `flow/compact/`,
the low-power version's in `flow/lp/`, the register-file version's in `flow/rf/`) and the A1 respin in `eco/`. `signoff/` holds each level's
sign-off configuration and limits, `pending` and the console summaries, and `runs/`
the run table, run records and `signoff.csv`. The project's checks are in `scripts/`
with the inputs they must fail on in `tests/cases/`, the specifications, integration
notes, design review record and pictures in `doc/`, and all that names the tools in `tools/`.
