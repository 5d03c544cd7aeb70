..
   ---------------------------------------------------------------------------
   r43.rst    Release 1.5: clean-checkout sign-off of seven levels
   ---------------------------------------------------------------------------

=========================================================
r43: release 1.5, clean-checkout sign-off of seven levels
=========================================================

A fresh clone of 1fb9279, with an empty build folder under ``/var/cache``
and nothing else running on the machine, ran ``make signoff THREADS=8``
from 14:14 to 17:31 (197 minutes), and the target exited 0. The builds of
the seven levels took 30 minutes in their two streams; the sign-off runs,
two at a time with six jobs each, took 150 minutes, and the project's
checks 17 minutes.

1. Verdicts
===========

Each level's record check compared its figures with the committed row of
``runs/signoff.csv``, and each passed. The console summaries stand in
``signoff/reports/*_full_run.txt``.

.. code-block:: text

   SIGNOFF PASS vtu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_a1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_lp_a1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_rf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable outside the project's own folder; run in
the project's folder (``signoff run signoff/vtu_rf.toml --only lock``), it
passed, 3 of 3.

=================  ==========  =========  ==========  =============
Level              Setup, ps   Hold, ps   Power, mW   Record check
=================  ==========  =========  ==========  =============
``vtu``            +60.4       +5.4       98.75       20 of 20
``vtu_a1``         +60.5       +5.4       98.75       20 of 20
``vtu_1ghz``       +24.9       +9.2       107.74      20 of 20
``vtu_compact``    +29.2       +6.0       98.43       20 of 20
``vtu_lp``         +41.5       +6.1       43.06       20 of 20
``vtu_lp_a1``      +41.5       +6.1       43.06       20 of 20
``vtu_rf``         +17.4       +7.8       43.24       20 of 20
=================  ==========  =========  ==========  =============

2. Memory
=========

Each sign-off run was wrapped by ``scripts/peak_memory.py``, which samples
the resident and proportional memory of the run's processes every 2 s and
the memory free on the machine. The target wrote the table below to
``build/signoff-logs/memory.txt``:

.. code-block:: text

   Level         Peak RSS MB  Peak PSS MB     Wall s      Least free MB
   vtu                 15398        15126     2496.7              16709
   vtu_a1              16499        16185     2533.3              16709
   vtu_1ghz            17744        17474     2071.2              18181
   vtu_compact         13580        13377     1984.2              18172
   vtu_lp              15579        15266     2094.5              18626
   vtu_lp_a1           18968        18710     2071.0              18406
   vtu_rf              18932        18675     2048.4              28838

Every run peaked between 294 s and 832 s after its start, and a run
starts when another ends, so the peaks of two runs may meet. The two
largest, ``vtu_lp_a1`` and ``vtu_rf``, need about 38 GB together; three
at a time, as release 1.4's target ran them, would need 44.6 to 55.6 GB
where their peaks met, against the machine's 47 GB. The least memory free at any sample was 16.7 GB.
``vtu_rf`` ran alone as the seventh run, so its six jobs left the other
cores idle for 34 minutes.

3. Project checks and checksums
===============================

Every project check of the target passed, and every failing case failed
as it must. For the register-file version: scan shift (16 chains of 805 or
806 flops and the AXI chain of 86, 12,976 flops), reset from X on its RTL
and netlist, the floorplan check (53.5% placed against 51% +- 3, 1,824
spares in 62,912 instances, 2.90%, every 25 um square, no SLVT), the
views, the abstract against A0's (727 pins the same, obstructions on 12
layers), the A1 nets (248.9 ps at the final stage against 150 ps), power
by origin (43.24 mW, read clocks 2.39 mW, write clocks 0.38 mW), the gate
enables (at least 222.9 ps of setup at SS), the peak supply (137.80 mW,
18.47 mV on VDD and 11.77 mV on VSS by the project's solver) and the
crossings at placement. Those of run r42 are repeated to the last digit.

The crossings of the routed version's placement, which run r41 did not
measure, are a worst address arrival of 789.6 ps and a worst read-data
delay of 603.4 ps at SS, against the low-power version's 784.2 ps and
628.0 ps.

``make check-checksums`` found the final DEF, netlist and GDS of all seven
levels equal to ``runs/release_checksums.txt``:

.. code-block:: text

   pass: vtu_rf def d3e55dad7b36682d
   pass: vtu_rf netlist baf3ffa42c75eba0
   pass: vtu_rf gds b2d29088976f32ff
   Checksums: 21 of 21 equal

So every level is byte for byte the layout of its release, and the
register-file version that of run r41's build 3.

After the target, ``make DERIVATIVE=rf clock-report hold-classes
area-report`` and ``views-models-report`` (against the low-power
version's views) were run on the same build, with nothing else changed.
They repeat run r42's figures: flops' mean insertion 257.8 ps and the 40
macro clock pins' 263.1 ps at SS, 1,695 hold buffers of 124.6 um2 and
1,628 tie cells, and 4,040, 3,936 and 3,811 model tables beyond the
tolerance at SS, TT and FF. The largest difference is 398.2 ps, on the
rise transition of ``trim_vl[3]`` at SS.

4. Release bars of the register-file version
============================================

``signoff run signoff/vtu_rf.toml --release -j 8`` ran on the same build
after the target had ended, from 17:31 to 18:04, beside CI:

.. code-block:: text

   SIGNOFF PASS vtu_rf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   peak_memory: peak RSS 20440 MB, PSS 19995 MB at 438.0 s of 1958.7 s, lowest available 18253 MB

With eight jobs it peaked 1.5 GB above the six-job run.

5. CI
=====

CI ran three times on fresh clones with an empty ``HOME`` and an empty
build folder, after the target had ended:

* 1fb9279, from 17:31, beside the release run: ``check-equivalence``
  failed. With no macro views named, the synthesis-macro change of this
  release left an empty last item in the checker's library list, and the
  checker refused its job file (exit 4). The run was stopped there.
* bc54545, with the list fixed, from 18:00 to 18:18: ``ci: 19 passed, 1
  failed``. ``peak-memory-case`` stopped at the command that it wraps on
  purpose to fail with exit 3, since the recipe shell runs with ``-e``,
  before it could compare the code.
* 253f180, with the case fixed, from 18:33 to 18:50: ``ci: 20 passed, 0
  failed``, exit 0, in 17 minutes. The new steps since release 1.4 are
  ``rf-copies``, ``rf-copies-bad``, ``rf-ram-test``, ``rf-ram-test-bad`` and
  ``peak-memory-case``.

Release 1.5 is 253f180. It differs from 1fb9279, which the target built
and signed off, only in those two CI checks, which ``make signoff`` does
not run.
