..
   ---------------------------------------------------------------------------
   r08.rst    Full sign-off of A0 at the RTL freeze
   ---------------------------------------------------------------------------

===========================================
r08: full sign-off of A0 at the RTL freeze
===========================================

The layout of 20:07 (commit 5cd6e5c, RTL frozen at 373830f) went through the
whole sign-off on eight cores in about 21 minutes. Twenty-four checks passed,
among them bench, coverage, gate simulation on both netlists, equivalence,
the RTL proof, crossings, routing, DRC, LVS, slack in both modes at three
corners (setup +79.0 ps at SS, hold +4.7 ps at FF) and clocks (slew 36.0 ps,
port skew 41.5 ps).

Four failed:

* ``parasitics``: ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]`` had no extracted
  parasitics. The placement repair had given every input port a buffer back,
  the unread AXI byte-offset inputs too, where the buffer drove nothing.
* ``power`` and ``ir``: could not read the layout for the same four nets.
* ``mutants``: 25 of 30 caught (83.3%, the bar is 85%). The survivors are
  listed in the pending list.

The flow now leaves unread inputs without a buffer. On the rebuilt layout
(run r09, commit a8c9ef7) parasitics, electrical, slack, structure, power
(98.5 mW) and IR drop (2.06%) pass, but the clock-pin slew at TT rose to
66.2 ps on 76 pins at the west input register, against 60 ps; it is listed
as open.

===================  ===========  ===========
Figure               r08          r09
===================  ===========  ===========
Setup, func SS, ps   +79.0        +45.5
Hold, FF, ps         +4.7         +9.0
Clock slew, TT, ps   36.0         66.2
Parasitics           fail (4)     pass
IR drop              not read     2.06%
===================  ===========  ===========

A test written for one survivor, an odd page found again after another
fill, passes but does not kill it, so the survivor's mechanism is not yet
understood.

The whole sign-off of the rebuilt layout (run r10) then gave SIGNOFF OPEN,
with 26 checks passed and ``mutants`` and ``clocks`` open, both listed.
