..
   ---------------------------------------------------------------------------
   r24.rst    Release 1.1: clean-checkout sign-off of three builds
   ---------------------------------------------------------------------------

=========================================================
r24: release 1.1, clean-checkout sign-off of three builds
=========================================================

A fresh clone of commit 6b05a37, with an empty build folder under
``/var/cache``, ran ``make signoff`` with eight threads. It built A0 from
the RTL to GDS and its views, A1 on A0's routed database, and the 1 GHz
grade from the RTL, then ran the three sign-off runs, the layer comparison
and the project's checks of each. The commits up to d00b284 change only
documents, records, a picture and the tools' README, so the build is that
of d00b284 too. A fresh clone of d00b284 ran CI.

=====================================  ===========================================
Step                                   Result
=====================================  ===========================================
Sign-off of A0                         SIGNOFF PASS, 29 checks
Sign-off of A1                         SIGNOFF PASS, 30 checks, ``frozen`` among them
Sign-off of the 1 GHz grade            SIGNOFF PASS, 29 checks, the record among them
Layers below V1, A1                    0 of 19 differ, LAYERS PASS
Scan shift, A0 and grade               SCAN SHIFT PASS on each
Reset from X, A0 and grade             XPROP PASS on the RTL and each final netlist
Floorplan, A0 and grade                FLOORPLAN CHECK PASS on each
Views, A0 and A1                       check-views PASS on each, check-views-a1 PASS
Views, failing case                    failed as expected on the pin, the arc, the
                                       net and the grade's moved pin
Views, grade                           check-views FAIL on one arc (listed),
                                       check-views-grade PASS
``make signoff``                       exit 2, for the grade's view check alone,
                                       in 75 minutes
CI on d00b284                          ``ci: 13 passed, 0 failed`` in 15 minutes
=====================================  ===========================================

A0 and A1 gave release 1.0's figures: setup +60.5 ps and hold +5.4 ps,
98.7 mW, 2.06% of IR drop, 52,856 synthesized cells, 27.1 ps of clock-pin
slew and 16.5 ps of port skew, and their record checks passed on the rows
written for release 1.0. The grade gave r22's figures: setup +31.0 ps,
hold +9.1 ps, 107.2 mW, 2.25% of IR drop, 33.4 ps of slew and 14.7 ps of
port skew.

.. code-block:: text

   SIGNOFF PASS vtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL: timing fast: trim_ready setup fall to clk: model 88.54 ps, netlist 92.73 ps, 4.19 ps optimistic

The view-check miss is the one of ``signoff/pending``, with the same
figure as in r22.

Release 1.1
===========

Release 1.1 is commit d00b284. It adds the 1 GHz grade, built by ``make
GRADE=1ghz views`` under ``build/vtu_1ghz/views`` with the same views as
A0 and A1, and described in section 8 of the integration notes. A0 and A1
are as in release 1.0. The table gathers the release's checks, from this
run and from the runs named.

=============================================  =====  ==========================================
Check                                          Run    Result
=============================================  =====  ==========================================
``make signoff``, clean checkout of 6b05a37    r24    SIGNOFF PASS for A0 (29 checks), A1 (30)
                                                      and the grade (29), A0 and A1 with release
                                                      1.0's figures. Layers, scan, reset,
                                                      floorplan and abstract checks pass. The
                                                      grade's view read-back fails on the one
                                                      listed arc, so the target exits 2.
                                                      75 minutes
``make signoff``, clean checkout of b9f3542    r26    The same verdicts and figures, 132 minutes.
                                                      The commit adds records and checks, with
                                                      the same build inputs
CI, fresh clone of d00b284                     r24    ``ci: 13 passed, 0 failed``, 15 minutes
CI, fresh clone of e4c6247                     r25    ``ci: 13 passed, 0 failed``, 21 minutes
``signoff run --release``, grade               r23    SIGNOFF PASS, 29 checks, release bars
                                                      applied, 25 minutes
``signoff run --release``, grade, r26 build    r26    SIGNOFF PASS, 29 checks, 35 minutes
=============================================  =====  ==========================================

Closed in this release: the 1 GHz grade in A0's outline and pins, signed
off and through the release bars, with its plan reviewed and its views,
integration notes and figures. Open: the grade's one model arc over the
view tolerance, listed in ``signoff/pending``.
