..
   ---------------------------------------------------------------------------
   r40.rst    Low-power A1 stepping: workload power with CTRL[0] set
   ---------------------------------------------------------------------------

=============================================================
r40: workload power of vtu_lp_a1 with the force-miss bit set
=============================================================

The A1 stepping of the low-power version draws 43.06 mW at the workload
with ``CTRL[0]`` clear (run r37). With the bit set, every range lookup
misses and goes to the page TLB, and the design specification (section
10.9) estimated about 74 mW from the range stage's valid share in A0's
workload (84.2%, run r32). This run measured the figure on the stepping's
own layout (``build/vtu_lp_a1``, final DEF and GDS of r37), which was not
rebuilt.

1. Measurement bench
====================

A new test, ``workload_force_miss``, runs test ``workload`` with
``CTRL[0]`` set. It is a patch on a copy of the stepping's testbench
(``tests/power/force_miss_tb.patch``), and the sources of the stepping
and its own testbench are left as they are. Before the first operation
the test does two things:

* The walker is given a page table entry for each of the 4,096 pages of
  range entry 9, with the entry's own translation and permissions. Without
  them every workload page would fault at the walker, and the run would
  measure a stream of exceptions instead of the workload.
* ``CTRL`` is written with 1 over AXI and read back.

The workload test reports four figures, and three of them count only
operations whose first page hits in the range TLB. With the bit set no
operation qualifies, so the test would fail on its own rule that each
figure counts at least one operation. The measurement test therefore
takes only ``page_hit_latency`` and skips ``range_hit_latency``,
``strided_extra_cycles`` and ``unit_extra_cycles``, which it says in its
log. The test has no latency expectation of its own. Its per-segment
checks against the reference model, which follows ``CTRL[0]``, are kept.

Run on the RTL by hand, with the options that the sign-off command gives
the simulator, both tests passed:

.. code-block:: text

   workload             Operations 374 accepted, 374 finished; segments 13845 (0 empty); reports 0; walks 34
                        FIGURE cycles 9933
   workload_force_miss  FIGURE page_hit_latency 15
                        Operations 374 accepted, 374 finished; segments 13866 (0 empty); reports 0; walks 439
                        FIGURE cycles 16780

The page table check was seen to fail once. With one page past entry 9
added to the loop, the run gave ``ERROR 1025000 ps: page 000002000 of the
workload is not in a range entry`` and ``BENCH FAIL``.

2. Power run
============

``scripts/force_miss.mk`` copies ``build/vtu_lp_a1/src`` to
``build/vtu_lp_a1/force_miss/src`` and applies the patch there. It then
writes a design description, in which the new test replaces the run
``+test=random +seed=2`` so that the bench keeps twelve runs, and a
sign-off configuration. The configuration is the stepping's, with only
``design`` and ``[power] workload`` changed, so the stepping's synthesized
netlist, DEF and GDS are used. The script that writes both refuses a
run to replace that the bench does not list, which ``force-miss-case``
shows. The target ``force-miss-power``, run with the include added to the
project's Makefile, gave:

.. code-block:: text

   signoff run build/vtu_lp_a1/force_miss/vtu_lp_a1_force_miss.toml --only power \
       --out build/vtu_lp_a1/force_miss/signoff -j 4
   PASS  power        4 of 4 items passed, 646 s
   figures: power_mw=50.887
   SIGNOFF PARTIAL vtu_lp_a1_force_miss (not signed off): 1 passed; not run: ...

The workload ran on the final netlist with ``clk`` at 1.111 ns and
``axi_clk`` at 2.222 ns for 16,780 core cycles (18.64 us), printed ``BENCH
PASS``, and gave the activity of 100% of 279,374 pins. The whole target
took 11 minutes. The largest process held 1.49 GB.

3. Power by origin
==================

The same target then ran ``scripts/power_origin.py`` on this run and
again on r37's sign-off run. The table below compares the two. Both add
up to their sign-off figures.

====================  ================  ================  ==========
Origin                CTRL[0] clear     CTRL[0] set       Difference
                      (r37), mW         mW                mW
====================  ================  ================  ==========
Macro clock pins      2.77              12.18             +9.41
Macro other pins      0.02              0.06              +0.04
Macro leakage         2.58              2.58              0.00
Macro fixed power     27.20             27.20             0.00
Clock tree            2.96              2.61              -0.35
Registers             5.60              4.53              -1.07
Logic                 1.53              1.36              -0.17
Hold buffers          0.01              0.01              0.00
Spare cells           0.15              0.12              -0.03
Cell leakage          0.25              0.24              -0.01
Sum                   43.06             50.89             +7.83
====================  ================  ================  ==========

Each of the 16 page-TLB macros is enabled, and clocked, in 30.28% to
30.35% of the run's time, against 5.27% to 5.28% with the bit clear. Their
clock pins draw 11.74 mW together, and the page TLB's macros 37.87 mW in
all (28.12 mW with the bit clear). The queue's macros fall from 4.45 mW to
4.15 mW (enabled 2.23% against 3.77%), and the registers of the page
detector, sequencer and segment former draw less. The same operations
are spread over 69% more cycles while the walker serves 439 walks. The
workload's energy rises from 475 nJ to 949 nJ.

4. Against the estimate
=======================

The measured 50.89 mW is 7.83 mW above the bit-clear figure and 23 mW
below the estimate of 74 mW. It stays below the version's 55 mW limit,
which applies at the workload with the bit clear.

The estimate took the page TLB to be looked up whenever the range stage
holds a valid group. The activity of the page detector's ``rng_valid``
register shows the stage valid in 88.4% of this run's time (84.2% with the
bit clear), but the page-TLB macros are enabled in only 30.3% of it. The
translation path presents a lookup, repeated lookups aside, only for a port that the range TLB
looked up (``rng_looked_up``), and only in a cycle in which the stage is
not held (``hold_other``). In most of the cycles in which the stage is
valid one of these is not met, and which one was not traced. The rest of
the estimate holds: 16 clock pins at 2.42 mW and 30.3% give the 11.74 mW
measured.

5. Not checked
==============

* Only the power check ran. IR drop at 50.89 mW was not computed, nor were
  the bench, the gate-level runs from random starts, or the other checks
  run on the measurement sources.
* The figure holds for this workload. A stream that brings more new pages
  per cycle enables the page TLB more often, up to the peak with every
  SRAM clocked (98.7 mW, run r37).
* The test's descriptors come from the same generator and seed as those
  of ``workload``. The walker's added random latencies can shift the
  draw, and the two runs were not compared descriptor by descriptor.
* The segment count differs by 21 (13,866 against 13,845). The cause was
  not traced, and the reference model passed every segment.
