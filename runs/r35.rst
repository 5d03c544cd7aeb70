..
   ---------------------------------------------------------------------------
   r35.rst    Release 1.3: clean-checkout sign-off of five levels
   ---------------------------------------------------------------------------

============================================================
r35: release 1.3, clean-checkout sign-off of the five levels
============================================================

1. First attempt
================

A fresh clone of 8a541d8, with an empty build folder under ``/var/cache``,
ran ``make signoff`` with eight threads a build stream and the five
sign-off runs side by side with three jobs each. ``signoff run --release``
on the low-power version's work-tree build ran beside them. Eleven minutes
into the sign-off runs the machine ran out of its 47 GB, and the kernel
killed three of the runs' main processes:

.. code-block:: text

   Out of memory: Killed process 23854 (python3) total-vm:9144664kB, anon-rss:5652568kB ...
   Out of memory: Killed process 23855 (python3) total-vm:9684192kB, anon-rss:6015564kB ...
   Out of memory: Killed process 23851 (python3) total-vm:10979448kB, anon-rss:7217672kB ...

The release run and two of the five runs went on; the attempt was
stopped. ``make signoff`` now runs at most three sign-off runs at a time
(``SIGNOFF_RUN_PARALLEL``), with five jobs each (25dfe15).

The release run itself passed, with 29 checks, in 48 minutes:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vtu_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2. Second attempt
=================

A fresh clone of 25dfe15, with an empty build folder, ran ``make signoff``
with eight threads a build stream. Its build inputs are those of a71af97,
the low-power version's closing build (run r34). The builds took 12
minutes (22:03 to 22:15), and the sign-off runs 101 minutes, three at a
time: A0, A1 and the grade first, then the derivative and the version.

The final DEF of A0, the 1 GHz grade and the compact derivative equals,
byte for byte, that of the builds signed off before (runs r26 and r30),
and that of the low-power version equals build 6 of run r33. The hold
repair on the routed wires, whose count was corrected in f90eb0c, changed
no layout. Its log now reads:

.. code-block:: text

   vtu:         Hold repair on routed wires: 141 nets to route again (68 changed, 73 new), 141 of them already without wires
   vtu_1ghz:    Hold repair on routed wires: 260 nets to route again (129 changed, 131 new), 260 of them already without wires
   vtu_compact: Hold repair on routed wires: 838 nets to route again (419 changed, 419 new), 838 of them already without wires
   vtu_lp:      Hold repair on routed wires: 8 nets to route again (4 changed, 4 new), 8 of them already without wires

A1's DEF was not compared byte for byte, since no earlier build of it was
kept. Its record check found the figures of its committed row, and the
layer comparison with A0 found no change below V1.

Every level gave SIGNOFF PASS, and each run's ``record`` check found the
figures of its committed row. The lock check had nothing to compare in a
clone outside the project's folder, so it counts as not applicable here;
it passed in each run of the work tree.

.. code-block:: text

   SIGNOFF PASS vtu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_a1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The table gives each level's main figures from its sign-off run.

===============  =========  ========  ========  ========
Level            Setup, SS  Hold, FF  Power     Die, um2
===============  =========  ========  ========  ========
``vtu``          +60.45 ps  +5.4 ps   98.7 mW   26,481.9
``vtu_a1``       +60.53 ps  +5.4 ps   98.7 mW   26,481.9
``vtu_1ghz``     +30.97 ps  +9.1 ps   107.2 mW  26,481.9
``vtu_compact``  +29.24 ps  +6.0 ps   98.4 mW   23,297.8
``vtu_lp``       +41.53 ps  +6.1 ps   43.1 mW   26,481.9
===============  =========  ========  ========  ========

The project's checks then took 12 minutes, and every one passed but the
grade's listed arc, as in run r31, so the target exited 2 after 125
minutes in all. They were the layer comparison of A1 against A0 (LAYERS
PASS); the scan-shift, reset-from-X and floorplan checks of A0, the grade,
the derivative and the version; the view read-back of A0, A1, the
derivative and the version; A1's views and the grade's and the version's
abstracts against A0's; the failing view cases; the A1 nets of the
derivative and the version; the power by origin of A0 and the version
(both ``power-origin: PASS``, 98.75 and 43.06 mW); and the version's SRAM
gate and peak reports, which gave the figures of run r34. The version's
A1 nets keep 262.9 ps at least on the routed layout. Its placed figure,
131.0 ps with ideal clocks, stands in the report for comparison and is
not held to the 150 ps.

.. code-block:: text

   FAIL: timing fast: trim_ready setup fall to clk: model 88.54 ps, netlist 92.73 ps, 4.19 ps optimistic
   check-views: FAIL (1 findings)
   make: *** [Makefile:275: signoff] Error 1

A fresh clone of 886a1aa, whose build inputs are those of 25dfe15, ran CI
with an empty home folder (``env -u HOME .ci/run``) beside the first
attempt's builds and the release run. It printed ``ci: 13 passed, 0
failed`` in 24 minutes.

A fresh clone of b2a383b, the commit that records this run, then ran CI
alone with an empty home folder. It printed ``ci: 13 passed, 0 failed``
in 17 minutes (00:09 to 00:26).
