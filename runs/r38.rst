..
   ---------------------------------------------------------------------------
   r38.rst    1 GHz grade without full adders: the model arc closes
   ---------------------------------------------------------------------------

==============================================================
r38: the 1 GHz grade without full adders, its model arc closed
==============================================================

Release 1.1's grade had one open row, ``grade_view_model_trim_ready``: at
FF its model's falling setup arc of ``trim_ready`` was 4.19 ps optimistic
against the netlist, because the path ran through a full adder's arc from
CON to SN, which the netlist timer follows and the layout tool's model
writer drops (run r25). The attempt took that arc out of the grade's
netlist: synthesis of the grade alone was told not to use FAx1
(``SYNTH_DONT_USE``), so no cell of the block has an arc from one output
to another. Neither the model, nor the view check's tolerance, nor the RTL
was changed.

1. Build
========

``make GRADE=1ghz BUILD=build/vtu_1ghz_fa THREADS=4 SYNTH_DONT_USE='FAx1*'
grade-design gds views`` built the grade from the work tree in six
minutes. A0 synthesized with the changed script was byte-identical to its
netlist before.

====================================  ====================  ====================
Figure                                Release 1.1 (r22)     Without full adders
====================================  ====================  ====================
Synthesized cells                     52,797                53,704
Synthesized area                      13,920.3 um2          14,053.0 um2
Full adders (FAx1)                    1,078                 0
Majority cells (MAJx2, MAJx3)         309                   1,093
XOR2 and XNOR2                        1,116                 2,594
Synthesis's own worst slack           -214.5 ps             -27.3 ps
Routed standard cells                 63,678                64,306
SLVT, placed and routed               6.0%, 7.7%            10.4%, 12.3%
Spare cells                           1,938                 1,722 (2.81%)
====================================  ====================  ====================

``make GRADE=1ghz check-equivalence`` proved the synthesized and the
placed netlists equivalent to the RTL. The floorplan check passed (54.7%
utilization, 17 chains, every 25 um square with its spares), and the
scan check shifted all 17 chains (804 or 805 flops, AXI 86).

2. Views
========

``make GRADE=1ghz check-views`` passed: every arc of the three models is
within the tolerances, the worst optimism 1.95 ps (``scan_in[14]`` setup
at FF). The ``trim_ready`` arcs, model against netlist, in ps:

.. code-block:: text

   corner  arc    model   netlist  difference  edge
   slow    setup  164.53  164.62   -0.09       rise
   typical setup  106.41  106.51   -0.10       rise
   fast    setup   79.13   79.24   -0.11       fall   (release 1.1: 88.54 / 92.73 / -4.19)

``check-views-grade`` found the abstract equal to A0's in all 727 pins and
the obstructions.

3. Sign-off
===========

``signoff run signoff/vtu_1ghz.toml -D build=build/vtu_1ghz_fa`` passed,
29 checks, in 50 minutes: setup +24.9 ps at SS (release 1.1: +31.0 ps),
hold +9.2 ps at FF and +24.5 ps at SS, 107.7 mW, IR drop 2.25% on VDD and
2.23% on VSS, clock-pin slew 27.2 ps at TT, port skew 20.1 ps at SS. The
worst setup path runs from ``u_sequencer.seq_steps_q[22]`` to
``seq_qa_q[13]``. The row left ``signoff/pending`` (4e5d099).

4. Record and release bars
==========================

The grade's record row was written by a run of its own, since a release
run compares the record and must not write it (``signoff run --release
--record`` stops with ``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``). ``signoff run
signoff/vtu_1ghz.toml -D build=build/vtu_1ghz_fa --record`` passed, 28
checks, in 28 minutes, with the figures above:

.. code-block:: text

   figures: ... synth_cells=53684 cell_area_um2=10118 wire_length_um=5.5737e+05 power_mw=107.74
            period_ns=1 setup_slack_ns=0.024875 hold_slack_ns=0.009243 timed_endpoints=54598 ...
   SIGNOFF PASS vtu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the row committed (0754825) and ``signoff/pending`` empty, ``signoff
run signoff/vtu_1ghz.toml -D build=build/vtu_1ghz_fa --release`` passed,
29 checks, in 68 minutes:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vtu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran beside the first sign-off wave of run r39, and the machine ran out
of memory with four runs side by side: r39 lost two of its runs to it.

5. Spare cells
==============

The spares fell from 1,938 to 1,722 because of the step of the spare grid,
not the netlist. The sets wanted follow the instances at the first placement
(3.2% over six types), 282 sets for release 1.1's 52,838 instances (r22) and
287 for the 53,735 here. The pitch starts from the row area over the sets
wanted and shrinks by 5% until the grid finds enough places. Release 1.1 found
276 places at 7.77 um, took the next step and placed every one of the 323
found at 7.38 um, while this netlist found exactly 287 at 7.70 um. The place
counts come from repeating the script's grid on the two placed DEFs, and agree
with the placement logs:

.. code-block:: text

   release 1.1  Spares: 323 sets, 1938 cells for 52838 instances (3.67%), grid pitch 7.4 um
   r38          Spares: 287 sets, 1722 cells for 53735 instances (3.20%), grid pitch 7.7 um

Both placed DEFs hold whole sets, 323 and 287 each of SDFHx1, NAND2x1, NOR2x1,
INVx1, AO22x1, BUFx2 and the TIELOx1 tie. Neither has sets beside the A1 nets.

The stage keys of the work tree no longer match this build's stamps, so
``make GRADE=1ghz BUILD=build/vtu_1ghz_fa check-floorplan`` would have rebuilt
the grade from synthesis. The check was run directly with the target's
arguments instead:

.. code-block:: text

   python3 scripts/check_floorplan.py --def build/vtu_1ghz_fa/placed.def --config flow/config.mk \
       --reset-sync build/vtu_1ghz_fa/synth/reset_sync_instances.txt
   PASS spare-count       1722 spares in 61333 instances, 2.81% (at least 2%), 6 of 6 kinds
   PASS spare-spacing     25 um squares, 5 um steps
   FLOORPLAN CHECK PASS

On the final DEF both spare checks pass as well (1,722 in 64,306 instances,
2.68%). The check as a whole fails there on utilization (56.6% routed) and on
routing layers, which counts the V1 vias onto M1 pins, since it is written
for a placed DEF. Every 25 um square of either DEF holds at least three spares
of each type, as release 1.1's placement does.
