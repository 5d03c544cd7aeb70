..
   ---------------------------------------------------------------------------
   r44.rst    Low-power A1 stepping: static drop with CTRL[0] set
   ---------------------------------------------------------------------------

================================================================
r44: static drop of vtu_lp_a1 at the workload with CTRL[0] set
================================================================

Run r40 measured the low-power A1 stepping at 50.9 mW at the workload with
``CTRL[0]`` set, but not its static drop. This run computed it on the
stepping's layout, built again with 8 threads from the build inputs of
release 1.5 in an empty build folder: ``make check-checksums`` found its
final DEF ``4edb778c68c9661c``, netlist ``a8d27de50c1b2bd3`` and GDS
``0169c1fea877cf52`` equal to the release checksums, as for every other
level (21 of 21).

1. Runs
=======

``make DERIVATIVE=lp -j2 force-miss-ir-set force-miss-ir-clear`` ran two
sign-off runs side by side, four jobs each, each with its own ``--out``:

* With the bit set: the configuration that ``force-miss-src`` writes, as in
  run r40 (the stepping's netlist, DEF and GDS; the workload test
  ``workload_force_miss``), with ``--only power,ir``.
* With the bit clear: ``signoff/vtu_lp_a1.toml`` with ``--only power,ir``,
  for the scale of the project's solver.

Both ran in about 6 minutes and printed ``SIGNOFF PARTIAL``, as a run with
``--only`` does, with both checks passed:

.. code-block:: text

   PASS  power        4 of 4 items passed, 262 s
   PASS  ir           2 of 2 items passed, 359 s
   figures: power_mw=43.062
   PASS  ir           2 of 2 items passed, 359 s
   figures: power_mw=50.887

The workload run with the bit set printed ``FIGURE cycles 16780``, 439
walks and ``BENCH PASS``, and annotated 100% of 279,374 pins, as in run
r40; the run with the bit clear printed 9,933 cycles, 34 walks and ``BENCH
PASS``. Sign-off's ir items:

.. code-block:: text

   bit clear  drop/VDD  0.52317 % (at most 3), 3.3 mV at clkbuf_leaf_4_clk (101.304, 47.79)
              drop/VSS  0.6754 % (at most 3), 4.25 mV at sram_clkbuf_22 (138.051, 49.14)
   bit set    drop/VDD  0.52413 % (at most 3), 3.3 mV at clkbuf_leaf_4_clk (101.304, 47.79)
              drop/VSS  0.69365 % (at most 3), 4.37 mV at sram_clkbuf_22 (138.051, 49.14)

2. The project's solver
=======================

``make DERIVATIVE=lp REPORT_ONLY=1 force-miss-supply`` then ran
``flow/peak_supply.tcl`` without the peak setting on the activity of each
run, on the stepping's routed database and slow parasitics, and
``scripts/force_miss_supply.py`` set the figures side by side
(``build/vtu_lp_a1/force_miss/supply.txt``):

.. code-block:: text

   Source                              Power, mW   VDD, mV   VDD, %   VSS, mV   VSS, %
   Sign-off, bit clear                     43.06      3.30    0.523      4.25    0.675
   Sign-off, bit set                       50.89      3.30    0.524      4.37    0.694
   Project's solver, bit clear             43.18      4.21    0.668      5.12    0.813
   Project's solver, bit set               50.98      4.21    0.668      5.24    0.832
   Solver, bit set, scaled (estimate)      50.98      3.30    0.524      4.35    0.690

   Scale, sign-off over solver with the bit clear: VDD 0.784, VSS 0.830

The scale equals that of the version's peak figures (run r34: VDD 3.30
over 4.21 mV, VSS 4.25 over 5.12 mV). The solver gives the macros 42.02
mW with the bit set against 32.57 mW with it clear.

The script stops where a figure is missing: given a folder with no
``report.json`` for the run with the bit clear, it printed
``force_miss_supply: build/nothing: no report (...)`` and exited 1.

3. Result
=========

With ``CTRL[0]`` set the stepping's static drop at the workload is 3.30 mV,
0.52%, on VDD and 4.37 mV, 0.69%, on VSS, sign-off's own figures; the
solver's estimate, scaled by the method of the peak figures, gives 3.30
and 4.35 mV. Against the bit-clear workload the drop on VDD rises by less
than 0.01 mV and on VSS by 0.12 mV, and the worst points stay at the same
cells. The 7.8 mW that the bit adds is drawn by the page-TLB macros,
while the registers and the tree draw 1.4 mW less (run r40). The figures
are in the integration notes, section 11.3.

4. Not checked
==============

* Only the power and ir checks ran on the measurement sources, as in run
  r40; the other checks were not run on them.
* The drop is static. The chip grid's share is taken from the budget of
  the integration notes, section 10.1, and was not computed with the chip.
* Why the added macro power leaves the worst drop on VDD where it was was
  not traced beyond the worst points' cells and the power by origin.
