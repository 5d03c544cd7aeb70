..
   ---------------------------------------------------------------------------
   r12.rst    Full sign-off of A0 and A1 from a clean checkout
   ---------------------------------------------------------------------------

=====================================================
r12: full sign-off of A0 and A1 from a clean checkout
=====================================================

``make signoff`` was run twice from a fresh clone with an empty build
folder, on eight threads. It builds A0 to GDS and its views, synthesizes
the A1 sources, runs the A1 ECO on A0's routed database, and then runs the
sign-off command on A0 and on A1, the layer comparison, the scan-shift and
reset checks on the final netlist, and the floorplan check.

The first run (r12, commit 093d541, 55 minutes) reached every step. The
checks failed as follows:

* A0, ``clocks``: the clock-pin slew row of ``signoff/pending`` had nothing
  left under it (29.2 ps against 60), so the command asked for its removal.
* A0, ``record``: the trim logic of r11 had moved three recorded figures
  past 2% (53,432 synthesized cells against 51,896, 10,133 um2 of cells,
  534,760 um of wire).
* A1, ``structure``: ``trim_vl[8]`` and the AXI byte-offset inputs had
  their allowances in the A0 configuration only.
* A1, ``record``: ``runs/signoff.csv`` had no A1 row yet.
* Floorplan check, ``scan-chains``: 809 or 810 flops in each core chain
  against 800, from the 138 registers of the trim logic.

Every other check of both runs passed, the layer comparison among them
(0 of 19 layers below V1 differ).

The fixes were the removal of the row, the two allowances in the A1
configuration, a chain limit of 820 (design review record, S6), the
recorded figures (the sign-off command with ``--record``: A1's whole run,
which gave SIGNOFF PASS with 29 checks, and A0's size, placement and
routing), and the clock-balance change of r11.

The second run (r13, commit 03cabd7, 52 minutes) passed everything:

.. code-block:: text

   SIGNOFF PASS vtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vtu_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Differing layers below V1: 0 of 19
   SCAN SHIFT PASS
   XPROP PASS: build/vtu/layout/results/asap7/vtu/base/6_final.v
   FLOORPLAN CHECK PASS

The table compares the two runs.

=========================  ==============  ==============
Figure                     r12 (093d541)   r13 (03cabd7)
=========================  ==============  ==============
Setup, func SS, ps         +47.4           +29.7
Hold, func FF, ps          +5.1            +5.5
Clock-pin slew, TT, ps     29.2            27.3
Port skew, clk SS, ps      34.4            32.8
Power, mW                  98.7            98.7
IR drop, SS                2.05%           2.05%
Wire length, um            534,760         534,174
A0 verdict                 FAIL (2)        PASS
A1 verdict                 FAIL (2)        PASS
=========================  ==============  ==============

Not covered by these runs: the hand-off views were built but only the
sign-off's own readers looked at them, and the A1 views were not compared
with A0's beyond the layer comparison of the GDS.
