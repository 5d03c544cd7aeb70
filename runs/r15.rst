..
   ---------------------------------------------------------------------------
   r15.rst    Every stride at one cycle a group, AXI closed at a core reset
   ---------------------------------------------------------------------------

==============================================================
r14 and r15: every stride at one cycle a group, AXI at reset
==============================================================

Two changes were made to the frozen RTL, each with its reason from the design
review record. Overlapping strides ran one element a cycle and negative
strides with split elements counted a page twice (V1, V6). The AXI slave
could take an access in the first two ``axi_clk`` edges after ``rst_n`` fell
and perform it again after the reset (V7).

The segment interface now clips every element of a segment at the page
edges, and a split element's pieces go in walk order. The page detector
counts a page as new only when the element before does not touch it, and an
overlapping group leaves whole as two runs that overlap in their elements
(commit 5f97244). The AXI readies are registers closed by an AXI copy of the
core reset at the second ``axi_clk`` edge, and the core registers reset only
after the fourth ``clk`` edge, so an access is never taken while they are in
reset and one still unanswered gets SLVERR (commit 811cf66). A fresh review
of the changed specifications found five faults, recorded as W1 to W5; the
first moved the AXI design from an asynchronous force to these registers.

Both runs placed the new RTL in the frozen outline. Run r14 (flow of
f10b311) was judged on sign-off timing alone, and run r15 (flow of 2d0e368,
where the SRAM clock buffers take the leaf parent nearest their pin) is the
whole sign-off of A0 and A1, the layer comparison, the view checks and the
project's checks. The table compares them with r13.

===============================  ===============  ===============  ===============
Figure                           r13 (9855885)    r14 (5f97244)    r15 (5f97244)
===============================  ===============  ===============  ===============
Synthesized cells                53,432           52,876           52,856
Setup, func SS, ps               +29.7            +34.7            +60.5
Hold, func FF, ps                +5.5             +4.7             +5.4
Clock-pin slew, TT, ps           27.3             n/a              27.1
Port skew, ps                    32.8             n/a              16.5
Power, mW                        98.7             n/a              98.7
IR drop, SS                      2.05%            n/a              2.06%
Workload cycles                  8,598            n/a              9,933
strided_extra_cycles (pairs)     0 (regular)      0                0 (101, 60 new)
Mutants, all / control           28/30, 18/20     26/30, 17/20     26/30, 17/20
Lines / branches covered         99.6% / 99.2%    99.6% / 99.2%    99.6% / 99.2%
Core scan chains, flops          809 to 810       804 to 805       804 to 805
===============================  ===============  ===============  ===============

The sign-off of A0 in r15 passed 28 checks and failed only ``record``:
``bench_cycles`` rose from 8,598 to 9,933 with the workload's new
operations, and ``excepted_endpoints`` from 48 to 64 with the flops of the
third reset wrapper and the two longer chains of the core wrapper, under the
same reset exception. Both are recorded anew with the release.

.. code-block:: text

   FAIL  record       18 of 20 items passed, 0 s
           fail bench_cycles: 9933, recorded as 8598 (within 172)
           fail excepted_endpoints: 64, recorded as 48 (within 0.02)
   figures: ... setup_slack_ns=0.06045 hold_slack_ns=0.005445 ...

The A1 ECO on this database took spare_95_nand2 and spare_96_ao22 for force
miss and spare_117_inv for the trim enable. Its sign-off passed 29 checks,
``frozen`` among them, and failed ``record`` on the same two figures. The
layer comparison found 0 of 19 layers below V1 changed, and the ECO's own
timing gave the A1 nets at least 209.3 ps of setup slack at SS (329.3 ps in
A0):

.. code-block:: text

   Force miss, port 0: spare_95_nand2, 2.1 um from _092197_; _092197_/B moves from net7615
   Force miss, port 1: spare_96_ao22, 4.5 um from _093623_; _093623_/B moves from net2920
   Device trim: spare_117_inv, 3.8 um from u_seg_former.u_check.device_trim_en$_DFF_P_
   A1 nets, A1: setup slack at SS (ps)
     _038574_                                 209.3
     a1_force_miss_valid_1                    291.0

The view checks passed on both steppings, and A1's views against A0's: the
same LEF, every Liberty table within 3 ps, and six instances with other
connections, three spares and the three cells they drive. Before the
abstract was made to obstruct each used layer over the whole block, the r13
views failed this comparison on A1's wider obstructions. The scan shift
(17 chains, 12,957 flops), reset-from-X and floorplan checks passed, the
failing case of the view checks failed on each of its three faults.

The SRAM clock hookup now measures from the clock pin, as run r11 asked.
On this layout the nearest leaf parent is the same one that the nearest
flop's leaf gave, so the worst macro, the even bank's way-0 tag, still
hangs on a parent 101.5 um away. The clock report gives its insertion and
slew at TT before and after.

=====================================  ===============  ===============
Even bank, way 0 tag macro, TT         r13              r15
=====================================  ===============  ===============
Distance from its buffer to parent     94.7 um          101.5 um
Clock insertion delay                  272.8 ps         263.0 ps
Mean insertion of the flops            223.8 ps         225.9 ps
Slew at the clock pin                  48.6 ps          48.6 ps
=====================================  ===============  ===============

The mutants figure fell from 28 of 30 to 26 of 30 on the new draw, which
follows the changed RTL. Two new survivors, a held lane page of a cut group
and the AXI reset's port gate, got tests of their own (commit 6132df0) and
are caught on the bench of the release. A third, a bit of the elements-per-
page table for 3-byte elements, changes a value that no operation with vl up
to 256 reads; it was traced through the netlist by hand and stays a
survivor.

Not checked here: the release bars (``--release``) and a clean checkout,
which the release run records.
