..
   ---------------------------------------------------------------------------
   r46.rst    Mended page TLB: every level laid out again
   ---------------------------------------------------------------------------

=====================================================
r46: mended page TLB, every level laid out again
=====================================================

Two defects of the page-TLB path changed the RTL of every level, so each
level was synthesized and laid out again from that RTL (a301f2f), with the
flow settings of release 1.6 and 8 threads, and signed off in part with
``--record`` in a folder of its own. Every check that ran passed. The clean
checkout's full sign-off of the same layouts is run r47.

1. Defects and tests
====================

A page-TLB fill took its way from one 2-bit counter a bank, advanced on
every fill, and never looked at the set's valid bits. A stream of
consecutive pages fills the 128 sets of a bank in order, and 128 is a
multiple of four, so set ``s`` always got way ``s mod 4`` and each bank
held 128 pages. A fill now takes the lowest free way of its set, else the
way after the set's last fill, from a 2-bit pointer a set.

An item of the long path left its queue only when both of its pages were
translated. An operation whose first element hit the page TLB therefore
waited for the walk of a later page of its first sub-group. The head of
the long path now cuts such an item at the first element of its second
page, with the cut of the range path, and sends the front at once.

The testbench gained a test for each defect and a corrected page-hit
figure, which counts every operation whose first element misses the range
TLB and hits the page TLB. On the old RTL (a56c812) they fail:

.. code-block:: text

   ERROR ... stride 0x808 from page TLB page 0x55591 onto walked page 0x55592:
         first segment at edge 61, expected 15 at the latest
   512 pages ...: 512 walks in the first pass, 512 in the second; expected 512 and 0
   1024 pages ...: 1024 walks in the first pass, 1024 in the second; expected 1024 and 0
   page 000130000 asid 1 walked 2 times, expected 1
   FIGURE page_hit_latency 30        goals: fail bench_page_hit_latency: 30 (at most 15)

On the new RTL every run passes, with the first segment at edge 15, no
walk in either second pass, and a page-hit figure of 15 (the workload now
has six operations whose first element hits the page TLB while the next
page is walked). The workload takes 10,341 cycles, against 9,933.

2. Mutants
==========

The mutants check draws again when the RTL changes. On the new RTL with
the tests above it caught 26 of 30 and 16 of 20 in control logic, both
above the bars, with four survivors in the new replacement pointers. A
test of the replacement order in every set of both banks, with the sets'
pointers in different states, and a check that ``desc_ready`` falls only
at an accept, then caught 27 of 30 and 20 of 20 (``signoff run
signoff/vtu.toml --only lock,design,bench,mutants``). The three survivors
left change nothing that the interface specification rules out; the
integration notes, section 14, give the reason for each.

3. Layouts
==========

Synthesis of A0 gives 60,297 cells and 13,573 registers, against 52,876
and 12,696. The pointers take 512 flops and the cut that travels with each
long-path item 365; the rest is their multiplexers and the second cut. The
levels' die and floorplan settings are unchanged. Global routing left 23
overflowed edges on A0, 7 on the grade, 80 on the derivative, 39 on the
low-power version and 74 on the register-file version, and detailed
routing ended each with no violation.

The first A0 layout moved A0's pins, because the pin placer follows the
netlist. The other levels take release 1.0's pins from a pin table, so A0
now takes it too (c83b71e), and A0 and A1 were laid out again. With its
pins back in place, A0's setup at SS fell from +49.5 ps to +36.6 ps.

The register-file version's first layout failed the project's
spare-spacing target: five 25 um squares at x = 96 um, beside its first
macros, held no spare flop. The spare grid's column there stood at
x = 95.5 um, and the next grid place fell on a macro, where no set fitted
within reach. With the version's new setting, such a place takes the free
place just west of the macro (21e79a1); the version was laid out again,
with 2,142 spares, and passes the target. A0's placed design with the
changed script is byte for byte that of its build before.

The table gives sign-off's figures (setup at SS and hold at FF in mode
``func``, workload power, synthesized cells), against run r43. The
register-file row is its second layout (+41.3 ps, +4.3 ps and 43.35 mW in
the first).

=============  ==============  ==============  ===============  ================
Level          Setup, ps       Hold, ps        Power, mW        Cells
=============  ==============  ==============  ===============  ================
``vtu``        +60.4 / +36.6   +5.4 / +9.0     98.75 / 98.83    52,856 / 60,277
``vtu_a1``     +60.5 / +36.6   +5.4 / +9.0     98.75 / 98.83    53,135 / 60,314
``vtu_1ghz``   +24.9 / +18.1   +9.2 / +8.3     107.74 / 107.56  53,684 / 60,010
``vtu_compact`` +29.2 / +27.9  +6.0 / +4.5     98.43 / 98.51    52,856 / 60,277
``vtu_lp``     +41.5 / +52.2   +6.1 / +6.0     43.06 / 43.24    55,095 / 60,284
``vtu_lp_a1``  +41.5 / +52.9   +6.1 / +6.0     43.06 / 43.24    53,329 / 59,160
``vtu_rf``     +17.4 / +47.4   +7.8 / +6.3     43.24 / 43.16    54,617 / 60,324
=============  ==============  ==============  ===============  ================

The static drop of the worst rail is 2.06% for A0 and A1, 2.26% for the
grade, 2.23% for the derivative, 0.49% for the low-power version and its
stepping and 0.58% for the register-file version. A1 and the low-power A1
stepping were made on their new A0s by the respin's scripts, unchanged,
and neither changes a layer below V1 (0 of 19 differ). The register-file
version now has more setup margin than A0, the grade and the derivative.

4. Project checks and open items
================================

The project's floorplan check fails on every level for utilization and
scan-chain length. In dies held to the specification's areas the added
logic takes utilization at placement to 58.7% to 60.0% against 52%, 53%
or 51% +- 3, and to 72.6% in the derivative's die against 63% +- 3, and the
16 core-domain chains of the port list hold 862 to 864 flops against 820.
Neither can be met at full size without a larger die or more chains. Both
are listed in ``signoff/pending`` with their figures, and the check now
reports a listed item as open (27eea31). The views check finds the setup
arc of ``seg_ready`` at SS 3.04 ps optimistic in A0's views and 3.05 ps in
A1's, against its 3 ps, where the first A0 layout's worst arc was 1.95 ps;
both are listed too. The scan shift simulation passes on A0 (13,889
flops), and sign-off's gatesim, equiv, rtl, structure and crossings checks
pass on the new A0 (``--only gatesim,equiv,rtl,structure,crossings``).

5. Runs
=======

Each level ran ``signoff run signoff/LEVEL.toml --record -j 4 --only
lock,design,bench,goals,size,placement,macros,grid,routing,power,ir,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,frozen``.
The steppings' bench, goals, power and IR drop were run again on sources
copied with the current testbench. The rows of ``runs/signoff.csv`` and the
release checksums of the seven layouts were committed from these runs
(65b5062, d58365b, b0ffd1b). Not run here: coverage and mutants but on
A0 (above), gatesim, equiv, rtl, structure and crossings but on A0
(section 4), antenna, DRC and LVS, and the clocks check on the
register-file version's second layout. Run r47 runs every check on every
level.
