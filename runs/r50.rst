..
   ---------------------------------------------------------------------------
   r50.rst    Release 1.8: clean-checkout sign-off with the release bars
   ---------------------------------------------------------------------------

===============================================================
r50: release 1.8, clean-checkout sign-off with the release bars
===============================================================

A fresh clone of 9aaafde, beside the project's own folder so that the lock
check compares the specification's limits, with an empty build folder under
``/var/cache``, ran ``make signoff THREADS=8 SIGNOFF_RUN_FLAGS=--release``
from 15:41 to 17:36 (115 minutes). The builds of the seven levels took 11
minutes in their two streams, the sign-off runs, two at a time with six jobs
each and the release bars applied, about 96 minutes, and the project's
checks about 8 minutes. CI of the same commit ran beside the first half hour; its only
failure was this page's levels table, which still gave release 1.7's
figures and was renewed after it.

1. Verdicts
===========

Every level passed with the release bars, the lock check passed on every
level, and each record check passed against the rows of
``runs/signoff.csv`` that run r49 wrote. The console summaries stand in
``signoff/reports/*_release_run.txt``.

.. code-block:: text

   SIGNOFF PASS vtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_lp_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_rf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

DRC and LVS pass at every level. The mutants check catches 27 of 30 and 20
of 20 in control logic (at least 85% and 70%), and coverage is 99.58% of
lines and 99.20% of branches, at every level. The three survivors are
those of integration notes section 14.

The project's checks that follow the runs all passed, and the target
exited 0: the A1 layer comparisons (0 of 19 layers below V1 differ, on A1
and on the low-power A1 stepping), scan shift and reset from X on every
level's final netlist, the floorplan check at the five placed levels,
every views check and comparison, the A1 slack report and its failing
reserve, power by origin, SRAM gates, peak supply, A1 reports, the
register-file version's crossings, and the release checksums (21 of 21
equal). The failing inputs that the target runs (a moved view pin, a
reserve of 1,000 ps for the A1 nets, a cut GDS) failed as they must.

2. Memory
=========

.. code-block:: text

   Level         Peak RSS MB  Peak PSS MB     Wall s      Least free MB
   vtu                 17842        17648     1379.0              11954
   vtu_a1              18837        18562     1482.7              11930
   vtu_1ghz            18112        17806     1168.6              19268
   vtu_compact         15845        15581     1139.2              19349
   vtu_lp              17317        17079     1242.0              18882
   vtu_lp_a1           18693        18518     1273.9              18879
   vtu_rf              16441        16235     1232.0              31153

3. Release
==========

Release 1.8 is 1f7e57b, whose build inputs are 9aaafde's. CI of a fresh
clone of 1f7e57b, with an empty home and build folder, ran ``.ci/run`` from
17:39 to 17:52: ``ci: 22 passed, 0 failed``.

4. Not run
==========

The antenna check is not applicable on this kit, and no level lists a
rebuilt view, a hardened block or a fault, as in run r47. The force-miss
power and supply of the low-power A1 stepping, whose targets run sign-off
of their own, were not run on these layouts; their figures stay those of
run r46.
