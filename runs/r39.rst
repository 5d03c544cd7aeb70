..
   ---------------------------------------------------------------------------
   r39.rst    Release 1.4: clean-checkout sign-off of six levels
   ---------------------------------------------------------------------------

=======================================================
r39: release 1.4, clean-checkout sign-off of six levels
=======================================================

A fresh clone of 9d64ee1, with an empty build folder under ``/var/cache``,
ran ``make signoff THREADS=8`` from 03:22 to 05:48 (146 minutes). The
builds of the six levels took 14 minutes in their two streams.

1. Two runs lost to memory
==========================

``signoff run --release`` on the grade (run r38) ran in the project's work
tree beside the first wave of three sign-off runs. Six minutes into the
wave, with four runs side by side, the machine ran out of its 47 GB and the
kernel killed the runs of ``vtu`` and ``vtu_1ghz`` (exit 137):

.. code-block:: text

   Out of memory: Killed process 24519 (python3) total-vm:10293920kB, anon-rss:6188828kB ...
   Out of memory: Killed process 24523 (python3) total-vm:10933056kB, anon-rss:7215064kB ...
   vtu: exit 137
   vtu_1ghz: exit 137

The target went on with the other four levels and its checks, and so
exits 2. When slots came free, the two runs were started again in the same
clean build with the target's own command (``signoff run signoff/vtu.toml
-j 5``, and the same for ``vtu_1ghz``), three runs at a time at most, and
both passed. Every project check that reads their runs (A0's power by
origin) ran after them. A run of the release bars must not run beside
``make signoff``, as r35 already found; it was started here because the
grade's record had to be committed first.

2. Verdicts
===========

Each level's record check compared its figures with the committed row of
``runs/signoff.csv``, and each passed:

.. code-block:: text

   SIGNOFF PASS vtu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults        (run again)
   SIGNOFF PASS vtu_a1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults   (run again)
   SIGNOFF PASS vtu_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_lp_a1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check is not applicable outside the project's own folder.

=================  ==========  =========  ==========  =============
Level              Setup, ps   Hold, ps   Power, mW   Record check
=================  ==========  =========  ==========  =============
``vtu``            +60.4       +5.4       98.75       20 of 20
``vtu_a1``         +60.5       +5.4       98.75       20 of 20
``vtu_1ghz``       +24.9       +9.2       107.74      20 of 20
``vtu_compact``    +29.2       +6.0       98.43       20 of 20
``vtu_lp``         +41.5       +6.1       43.06       20 of 20
``vtu_lp_a1``      +41.5       +6.1       43.06       20 of 20
=================  ==========  =========  ==========  =============

3. Project checks and checksums
===============================

Every project check of the target passed. The base-layer comparisons
found 0 of 19 layers below V1 changed for A1 against A0 and for the
low-power A1 stepping against the version. Scan shift, reset from X (now
also on A1 and on the stepping), floorplan, views, the A1-net slack of the
grade, the derivative and the version, power by origin, SRAM gates, peak
supply and the stepping's reports all passed, and every failing case
failed as it must. ``make check-checksums`` found the final DEF, netlist
and GDS of all six levels equal to ``runs/release_checksums.txt``:

.. code-block:: text

   pass: vtu_1ghz def effe72b799905c55
   pass: vtu_lp_a1 def 4edb778c68c9661c
   Checksums: 18 of 18 equal

So A0, A1, the compact derivative and the low-power version are byte for
byte the layouts of their releases, A1's included, and the grade and the
stepping those of runs r38 and r37.

4. CI
=====

A fresh clone of 9d64ee1 with an empty ``HOME`` and an empty build folder
ran ``.ci/run`` from 05:33 to 05:48, beside the last project checks of the
clean run, and printed ``ci: 15 passed, 0 failed`` in 15 minutes. The two
new steps are ``lp-copies`` and ``lp-copies-bad``.
