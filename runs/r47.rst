..
   ---------------------------------------------------------------------------
   r47.rst    Release 1.7: clean-checkout sign-off of seven levels
   ---------------------------------------------------------------------------

=========================================================
r47: release 1.7, clean-checkout sign-off of seven levels
=========================================================

A fresh clone of b0ffd1b, with an empty build folder under ``/var/cache``,
ran ``make signoff THREADS=8`` from 07:37 to 09:25 (108 minutes). In its
first 20 minutes a partial sign-off run of A0 (four jobs) and report
scripts of the integration notes shared the machine. The builds of the seven
levels took 9 minutes in their two streams, the sign-off runs, two at a
time with six jobs each, 87 minutes, and the project's checks 12 minutes.
Two earlier starts of the same target, of 696d10b and d58365b, were
stopped in their first half hour, when the register-file version's spare
spacing and the floorplan check's reading of ``signoff/pending`` were
mended; they gave no verdict.

1. Verdicts
===========

Every level passed. Each record check compared the level's figures with
the rows of ``runs/signoff.csv`` that run r46 wrote, and each passed. The
console summaries stand in ``signoff/reports/*_full_run.txt``.

.. code-block:: text

   SIGNOFF PASS vtu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_a1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_lp_a1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_rf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable outside the project's own folder, as in
run r43. The figures equal run r46's at every level:

=================  ==========  =========  ==========  ===========  ========
Level              Setup, ps   Hold, ps   Power, mW   Cells        IR drop
=================  ==========  =========  ==========  ===========  ========
``vtu``            +36.6       +9.0       98.83       60,277       2.06%
``vtu_a1``         +36.6       +9.0       98.83       60,314       2.06%
``vtu_1ghz``       +18.1       +8.3       107.56      60,010       2.26%
``vtu_compact``    +27.9       +4.5       98.51       60,277       2.23%
``vtu_lp``         +52.2       +6.0       43.24       60,284       0.49%
``vtu_lp_a1``      +52.9       +6.0       43.24       59,160       0.49%
``vtu_rf``         +47.4       +6.3       43.16       60,324       0.58%
=================  ==========  =========  ==========  ===========  ========

DRC and LVS pass at every level. The mutants check catches 27 of 30 and 20
of 20 in control logic at every level, and coverage is 99.58% of lines and
99.20% of branches.

2. Memory
=========

.. code-block:: text

   Level         Peak RSS MB  Peak PSS MB     Wall s      Least free MB
   vtu                 18245        17810     1371.6              13443
   vtu_a1              18938        18771     1463.9              13536
   vtu_1ghz            16232        16021     1318.7              19343
   vtu_compact         15761        15435     1297.0              19584
   vtu_lp              16258        16027     1277.2              17402
   vtu_lp_a1           18128        17828     1333.8              17517
   vtu_rf              16829        16570     1233.6              30774

3. Project checks and checksums
===============================

The release checksums of all seven levels are equal (21 of 21), so the
layouts are those of run r46, and each of the target's bad inputs (a
moved pin in the views, an unlisted A1 connection, a changed and a cut
checksum) failed as it must.
The layer comparison passes for both steppings (0 of 19 layers below V1
differ), the scan shift simulation passes at every level, the four-state
simulation from X finds no unknown control output in any RTL or netlist,
and the steppings' views agree with their A0s' (``check-views-a1``). The
views of the grade, the low-power and the register-file versions equal
A0's abstract. On the final layouts the nets that an A1 respin would
change have at least 167.3 ps of setup slack on the grade, 271.1 ps on the
derivative, 262.8 ps on the low-power version and 241.4 ps on the
register-file version, against 150 ps.

The floorplan check ends OPEN on every level it runs on: utilization and
scan-chain length miss their targets and are listed in
``signoff/pending``. The views check fails on A0 and A1:

.. code-block:: text

   FAIL: timing slow: seg_ready setup fall to clk: model 39.62 ps, netlist 42.66 ps, 3.04 ps optimistic
   FAIL: timing slow: seg_ready setup fall to clk: model 39.60 ps, netlist 42.65 ps, 3.05 ps optimistic

Both are listed in ``signoff/pending``, but the views check does not read
that list, so the target ended with exit 2. Every level has SIGNOFF PASS;
the design is not signed off against the project's utilization, chain and
views targets.

4. Not run
==========

The release bars (``signoff run --release``) were not run for release
1.7, so no release-run summary stands for it; the summaries of release
1.6's release runs, of the earlier layouts, were removed. CI of the
release commit is given in the README.
