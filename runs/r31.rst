..
   ---------------------------------------------------------------------------
   r31.rst    Release 1.2: clean-checkout sign-off of four levels
   ---------------------------------------------------------------------------

============================================================
r31: release 1.2, clean-checkout sign-off of the four levels
============================================================

A fresh clone of 186f02b, with an empty build folder under ``/var/cache``,
ran ``make signoff`` with eight threads a build stream. The run built A0
and then A1 in one stream and the 1 GHz grade and then the compact
derivative in the other, ran the four sign-off runs side by side with four
jobs each, and then the project's checks. It took 98 minutes: 11 for the
builds, 75 for the sign-off runs and 12 for the checks.

The final DEF of every level equals, byte for byte, that of the builds
signed off before: A0, A1 and the grade those of run r26, the derivative
that of run r30. Each sign-off run's ``record`` check found the figures of
its committed row:

.. code-block:: text

   SIGNOFF PASS vtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The table gives each level's main figures from its sign-off run.

===============  =========  ========  ========  ========
Level            Setup, SS  Hold, FF  Power     Die, um2
===============  =========  ========  ========  ========
``vtu``          +60.45 ps  +5.4 ps   98.7 mW   26,481.9
``vtu_a1``       +60.53 ps  +5.4 ps   98.7 mW   26,481.9
``vtu_1ghz``     +30.98 ps  +9.1 ps   107.2 mW  26,481.9
``vtu_compact``  +29.24 ps  +6.0 ps   98.4 mW   23,297.8
===============  =========  ========  ========  ========

Every project check passed but one: the layer comparison of A1 against A0
(LAYERS PASS), the scan-shift, reset-from-X and floorplan checks of A0,
the grade and the derivative, the view read-back of A0, A1 and the
derivative, A1's views against A0's, the grade's abstract against A0's,
the failing view cases, and the derivative's A1 nets (at least 252.1 ps).
The grade's view read-back failed on the one arc that ``signoff/pending``
lists, so the target exited 2:

.. code-block:: text

   FAIL: timing fast: trim_ready setup fall to clk: model 88.54 ps, netlist 92.73 ps, 4.19 ps optimistic
   check-views: FAIL (1 findings)

The derivative's release bars were judged on the r30 build in the work
tree, whose DEF equals the clean build's byte for byte and whose GDS
differs only in the date stamps of its structures. ``signoff run
signoff/vtu_compact.toml --release`` passed in 59 minutes, most of them
beside the last sign-off runs of the clean checkout and CI:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vtu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A fresh clone of c3f8c78, whose build inputs are those of 186f02b, ran CI
with an empty home folder (``env -u HOME .ci/run``) beside the release run.
It printed ``ci: 12 passed, 0 failed`` in 18 minutes. The early sign-off
of A0, the grade and the derivative ran side by side as one step in 8.5
minutes.

The console summaries of the derivative's sign-off and release runs are in
``signoff/reports``. Nothing was waived, and ``signoff/pending`` holds only
the grade's row of release 1.1.

Release 1.2
===========

Release 1.2 is commit c3f8c78. It adds the compact derivative, built by
``make DERIVATIVE=compact views`` under ``build/vtu_compact/views`` with
the same views as A0, and described in section 9 of the integration
notes. A0, A1 and the 1 GHz grade are as in releases 1.0 and 1.1, and
their record rows were not written again. The commits from 186f02b to
c3f8c78 change documents, records, the picture's target and CI's order of
steps, so the clean checkout of 186f02b has the build inputs of the
release. The table gathers the release's checks.

=============================================  =====  ==========================================
Check                                          Run    Result
=============================================  =====  ==========================================
``make signoff``, clean checkout of 186f02b    r31    SIGNOFF PASS for A0 (29 checks), A1 (30),
                                                      the grade (29) and the derivative (29),
                                                      each with its recorded figures, and every
                                                      layout byte for byte that of the builds
                                                      signed off before. Layers, scan, reset,
                                                      floorplan, view and A1-net checks pass.
                                                      The grade's view read-back fails on the
                                                      one listed arc, so the target exits 2.
                                                      98 minutes
CI, fresh clone of c3f8c78                     r31    ``ci: 12 passed, 0 failed``, 18 minutes
``signoff run --release``, r30 build           r31    SIGNOFF PASS for the derivative, 29
                                                      checks, release bars applied, 59 minutes
                                                      beside the clean run and CI
=============================================  =====  ==========================================

Closed in this release: the compact derivative in a die of 23,297.8 um2,
signed off and through the release bars, with its plan reviewed, its area
and hold buffers measured against A0's, and its views, integration notes
and figures. Open: the grade's one model arc over the view tolerance, as
in release 1.1.
