..
   ---------------------------------------------------------------------------
   r25.rst    The grade's open model arc: where it comes from
   ---------------------------------------------------------------------------

====================================================
r25: the grade's open model arc, probed slew by slew
====================================================

The grade was built again from commit 35973c0 (``make GRADE=1ghz
grade-design gds views``, eight threads, empty build folder), whose build
inputs are those of release 1.1. Its view check (``make GRADE=1ghz
check-views VIEWS=build/vtu_1ghz/views``) gave r22's figures to the
hundredth of a ps: at FF the model's setup arc of ``trim_ready`` (falling)
is 88.54 ps and the netlist's 92.73 ps, 4.19 ps optimistic against the
3 ps allowed, and every other arc is within the tolerance.

``make GRADE=1ghz views-arc-probe VIEWS=build/vtu_1ghz/views`` then timed
the same arc at five slews, with the view check's own sessions for the
model and the netlist, and again on the netlist with the output-to-output
cell arcs of its worst path disabled (``scripts/model_arc_probe.tcl``),
at FF and, with ``PROBE_CORNER=typical`` and ``slow``, at TT and SS. At
FF:

.. code-block:: text

    slew edge     model  netlist  model-netlist  netlist without  model-that
       0 rise     91.56    91.56          -0.00            91.56       -0.00
       0 fall     87.04    91.29          -4.25            87.04        0.00
      10 fall     87.79    92.04          -4.25            87.84       -0.05
      20 rise     91.55    91.60          -0.05            91.60       -0.05
      20 fall     88.54    92.73          -4.19            88.58       -0.04
      40 fall     89.72    93.78          -4.06            89.77       -0.05
      80 fall     92.17    96.06          -3.89            92.22       -0.05

   Output-to-output cell arcs on the netlist's worst paths:
     fall: _093836_ (FAx1_ASAP7_75t_L) CON -> SN

(rows of the rising edge at 10, 40 and 80 ps are within 0.05 ps and left
out here; the full table is the probe's report.)

The falling path runs from ``trim_ready`` through its input buffer, the
175 um wire and a chain of AND-OR gates into the carry input of a full
adder, leaves it at the inverted carry CON, and reaches the sum SN through
the cell's arc from CON to SN, then ``skid_count[0]``. The cell library
gives SN arcs from A, B and CI and also one from the output CON. The
netlist timer chains CI to CON to SN (15.04 + 11.83 ps at 20 ps); with
that one arc disabled it takes CI to SN directly (22.33 ps), and the
netlist then equals the model to 0.05 ps at every slew. The layout
tool's timing-model writer, which made the model in the views stage, so
does not follow the arc from CON to SN. The miss is therefore a
difference between the timer and the model writer of the same tool, on a
cell arc that runs from one output to another, not a mistake of the
layout or of the view check. The machine's open timer (OpenSTA's sta, in
a session of its own on the views' netlist and FF parasitics, the probe's
constraints file, 20 ps on every input and zero input delay) times the same falling path through
CON to SN as well, to 0.11 ps of the netlist timer's slack (907.38 against
907.27 ps), so a chip that times the block flat sees the netlist's figure.

The same probe at TT gives the same cause, 2.61 to 2.93 ps optimistic
(within the tolerance). At SS the worst falling path ends at ``credit[1]``
with no such arc, and model and netlist agree to 0.04 ps.

The probe then times the whole block at the view check's slew of 20 ps:
the setup of each data input and the clock-to-output time of each output,
per edge and clock (1,429 figures, those of the view check), first as it
stands and then with the CON-to-SN arcs of all 1,076 full adders disabled
(437 RVT, 451 LVT and 188 SLVT; no other cell of the block has an arc
from one output to another). One figure changes at FF, the falling setup
of ``trim_ready`` (92.73 to 88.58 ps), the same one at TT (120.23 to
117.40 ps), and none at SS. So the cause touches no other arc of the
three models.

A0 was built from commit e4c6247 the same way (``make views``) and probed
with ``make views-arc-probe VIEWS=build/vtu/views`` at each corner. Its
1,059 full adders have the same arc, and none of A0's 1,429 port figures
changes at FF, TT or SS with the arcs disabled: A0's worst ``trim_ready``
paths, falling and rising, end at ``skid_count[1]`` with no such arc, and
model and netlist agree there to 0.05 ps. A1 was not probed.

The machine's open place-and-route tool (OpenROAD) was tried as a
stand-in for the model writer at FF: a session of its own read the FF cell
libraries and macro views, the technology and cell LEFs, the views'
netlist, the views' constraints (mode ``func`` without the driving cells,
as the views stage makes them) and the FF parasitics, and wrote
``write_timing_model``. Its checks are single values, not tables over
slew, and the view check's model session on that model, against the same
netlist session, found every setup arc 5.35 to 17.84 ps optimistic and
every hold arc 4.90 to 19.18 ps optimistic (``trim_ready``: 79.59 and
77.51 ps of setup for rise and fall, against 91.60 and 92.73). It does
not serve, and the views stay as the layout tool writes them.

What this decides: the row ``grade_view_model_trim_ready`` stays open,
now with its cause. The view is not edited by hand or raised to the
netlist's figure, since the check would then compare the netlist with
itself. The allowance in section 8.4 of the integration notes holds over
the probed slews (at most 4.25 ps at FF, against the 5 ps it adds).

CI on a fresh clone of 35973c0 printed ``ci: 13 passed, 0 failed`` in
17 minutes, and on one of e4c6247, which adds the probe, the same in
21 minutes, beside the A0 build.
