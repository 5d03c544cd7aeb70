..
   ---------------------------------------------------------------------------
   r36.rst    A0's and A1's record rows written from the released layout
   ---------------------------------------------------------------------------

===============================================================
r36: A0's and A1's record rows written from the released layout
===============================================================

The rows of ``vtu`` and ``vtu_a1`` in ``runs/signoff.csv`` held the figures
of runs r10 and r12, which the record check accepted within its 2% but
which are not those of the released layout (for A0, setup +45.5 against
+60.5 ps, hold +9.0 against +5.4 ps, 53,432 against 52,856 synthesized
cells). Both were written again from sign-off runs of the released layout.

The layouts were those of the clean build of 25dfe15 (run r35), whose final
DEFs equal release 1.0's (A0 0dbd5322..., A1 02e71579...; the A1 DEF also
equals those of the clean builds of runs r31 and r35). ``signoff run
signoff/vtu.toml --record`` passed, 28 checks, in 66 minutes, beside two
other runs:

.. code-block:: text

   figures: ... synth_cells=52856 cell_area_um2=10032 wire_length_um=5.4221e+05 power_mw=98.747
            setup_slack_ns=0.06045 hold_slack_ns=0.005445 timed_endpoints=54594 ...
   SIGNOFF PASS vtu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first ``--record`` run of ``vtu_a1`` failed its ``rtl`` check, 85 s
in, on a missing source file: the A1 source folder was being rebuilt
(``make a1-src``, whose output was then compared and found unchanged) while
the run read it. That run still wrote its figures, so it was run again
with nothing else touching its inputs, and the second run's figures stand:

.. code-block:: text

   figures: ... synth_cells=53135 cell_area_um2=10032 wire_length_um=5.4234e+05 power_mw=98.747
            setup_slack_ns=0.060534 hold_slack_ns=0.005445 timed_endpoints=54594 ...
   SIGNOFF PASS vtu_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A run that writes the record does not compare it. The clean sign-off of
release 1.4 (run r39) compares every level's figures with these rows.

``make check-xprop`` on A1's RTL and on its final netlist, which had not
been run on A1 before, found no output unknown after reset.
