..
   ---------------------------------------------------------------------------
   r26.rst    Clean-checkout sign-off of b9f3542
   ---------------------------------------------------------------------------

=========================================
r26: clean-checkout sign-off of b9f3542
=========================================

A fresh clone of commit b9f3542, with an empty build folder under
``/var/cache``, ran ``make signoff THREADS=8``. It built A0 from the RTL
to GDS and its views, A1 on A0's routed database and the 1 GHz grade from
the RTL, then ran the three sign-off runs, the layer comparison and the
project's checks of each, as in r24. The commits since r24 change records,
documents and the checks' makefile (a probe target that ``make signoff``
does not run), not a build input. It took 132 minutes (r24: 75), of
which the three sign-off runs, one after another, took about 34 to 37
minutes each, set by their clock check (2,020 to 2,237 s).

=====================================  ===========================================
Step                                   Result
=====================================  ===========================================
Sign-off of A0                         SIGNOFF PASS, 29 checks
Sign-off of A1                         SIGNOFF PASS, 30 checks
Sign-off of the 1 GHz grade            SIGNOFF PASS, 29 checks
Layers below V1, A1                    0 of 19 differ, LAYERS PASS
Scan shift, A0 and grade               SCAN SHIFT PASS on each
Reset from X, A0 and grade             XPROP PASS on the RTL and each final netlist
Floorplan, A0 and grade                FLOORPLAN CHECK PASS on each
Views, A0 and A1                       check-views PASS on each, check-views-a1 PASS
Views, failing case                    failed as expected on the pin, the arc, the
                                       net and the grade's moved pin
Views, grade                           check-views FAIL on the one listed arc,
                                       check-views-grade PASS
``make signoff``                       exit 2, for the grade's view check alone
=====================================  ===========================================

.. code-block:: text

   SIGNOFF PASS vtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL: timing fast: trim_ready setup fall to clk: model 88.54 ps, netlist 92.73 ps, 4.19 ps optimistic

The figures are those of r24: A0 setup +60.45 ps and hold +5.4 ps with
98.7 mW (A1 +60.5 ps), and the grade setup +31.0 ps and hold +9.1 ps
with 107.2 mW, from the same synthesized cell counts (52,856 and 52,777).

On the same build, ``signoff run signoff/vtu_1ghz.toml --release -j 8``
(its own output folder) passed all 29 checks with the release bars, the
record check among them, in 35 minutes:

.. code-block:: text

   SIGNOFF PASS vtu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
