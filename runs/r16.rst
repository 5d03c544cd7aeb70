..
   ---------------------------------------------------------------------------
   r16.rst    Release 1.0: clean-checkout sign-off and the release bars
   ---------------------------------------------------------------------------

===============================================================
r16: release 1.0, clean-checkout sign-off and the release bars
===============================================================

Release 1.0 is commit dd5edb3. A fresh clone of it, with an
empty build folder under ``/var/cache``, ran ``make signoff`` with eight
threads. The run built A0 from the RTL to GDS and its views, then A1 on A0's
routed database and its views, and ran both sign-off runs, the layer
comparison, the scan-shift, reset-from-X and floorplan checks and the view
checks. A second fresh clone of the same commit ran CI, and the build of the
first was then judged once more by the sign-off command with ``--release``,
for each stepping.

=====================================  ===========================================
Step                                   Result
=====================================  ===========================================
Sign-off of A0                         SIGNOFF PASS, 29 checks
Sign-off of A1                         SIGNOFF PASS, 30 checks, ``frozen`` among them
Layers below V1                        0 of 19 differ, LAYERS PASS
Scan shift                             17 chains, 12,957 flops, SCAN SHIFT PASS
Reset from X                           XPROP PASS on the RTL and the final netlist
Floorplan                              FLOORPLAN CHECK PASS
Views, A0 and A1                       check-views PASS on each, check-views-a1 PASS
Views, failing case                    failed as expected on the pin, the arc and the net
``make signoff``                       exit 0 in 54 minutes
CI on dd5edb3                          ``ci: 12 passed, 0 failed`` in 11.7 minutes
Release bars, A0                       SIGNOFF PASS, 29 checks, 39 minutes
Release bars, A1                       SIGNOFF PASS, 30 checks, 40 minutes
=====================================  ===========================================

The figures equal those of r15, whose RTL and layout scripts this commit
shares: setup +60.5 ps and hold +5.4 ps in ``func``, 98.7 mW, 2.06% of IR
drop, 52,856 synthesized cells, 27.1 ps of clock-pin slew at TT and 16.5 ps
of port skew. With the tests of 6132df0 the mutants check caught 27 of 30 and
18 of 20 in control logic. The record check passed on the figures written in
3ab6d07.

.. code-block:: text

   SIGNOFF PASS vtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The console summaries of the two sign-off runs and of the two release runs
are in ``signoff/reports``. Nothing was waived, and ``signoff/pending`` was
empty for all four.

The release ships both steppings with their databases, netlists,
abstracts, timing models per corner, parasitics, constraints and
spare-cell maps, as ``make signoff`` builds them under ``build/vtu/views``
and ``build/vtu_a1/views``. The integration notes describe them.
