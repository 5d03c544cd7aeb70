..
   ---------------------------------------------------------------------------
   r11.rst    Device-memory trim in A0, and three more mutants caught
   ---------------------------------------------------------------------------

========================================================
r11: device-memory trim in A0, three more mutants caught
========================================================

The A1 layout of r10 carried force miss but not the device-memory trim
(design review record, V12). The trim needs element ``vstart + 1``'s
address and flags taken before the trim decision, which no A0 net carried,
so the A1 equivalence, RTL and gate-simulation checks stayed open.

Commit 9855885 puts the whole trim logic into A0, with the step carried to
stage C, behind ``u_seg_former.u_check.device_trim_en``. That register loads
a tie-low net, so A0 never trims at device memory, but timing analysis
cannot know its value, and every trim path is placed, timed and repaired in
A0. The A1 ECO moves its D input to one spare inverter, whose input stays on
its tie:

.. code-block:: text

   Force miss, port 0: spare_64_nand2, 3.0 um from _094323_; ...
   Force miss, port 1: spare_98_nand2, 4.8 um from _094002_; ...
   Device trim: spare_123_inv, 0.9 um from u_seg_former.u_check.device_trim_en$_DFF_P_; D moves from net7678

The table compares the layout of r10 with the one of 9855885, each from the
sign-off command (slack and clocks only for the new one).

=========================  ===============  ===============
Figure                     r10 (a8c9ef7)    r11 (9855885)
=========================  ===============  ===============
Synthesized cells          51,916           53,452
Setup, func SS, ps         +45.5            +47.4
Hold, func FF, ps          +9.0             +5.1
Clock-pin slew, TT, ps     66.2 (fail)      29.2
A1 equiv, rtl, gatesim     fail (listed)    pass
A1 frozen                  pass             pass
=========================  ===============  ===============

The A1 slack report of the routed A0 layout gives 278.2 ps on the
force-miss hit registers, 712.9 ps on ``CTRL[0]``, 492.4 ps from the trim
enable and 143.9 ps at the worst trim-point register.

The testbench gained four tests: all four ways of one odd page-TLB set
found again (``walks``), STATUS.busy read while a flush by ASID holds an
operation (``flush``), elements split across the range-to-page-TLB boundary
(``directed``) and reports held back while segments flow
(``backpressure``). The mutants check on the new RTL caught 28 of 30 (was
25) and 18 of 20 in control logic. A mutant of the dormant trim logic was
proved equivalent in A0, since the enable never rises there; the A1 bench's
``a1`` run exercises that logic.

Two survivors of the main draw remain, both with no effect that the
interface specification rules out. A CSR access that starts again while it
is taken repeats writes with the same data and samples a read a few cycles
later, within the read's response window. The segment former's early packet
stall only delays packets under back-pressure. Two control survivors are
also understood: ``desc_ready`` dropping for one cycle at 31 queued
entries, which no valid/ready rule forbids, and an inverted bit of the
flush walk's set counter, which visits the same 128 sets in another order
(the proof ran out of time).

The clock-pin slew of r10 (66.2 ps at TT on the west input register) did
not return on this placement, but its cause lay in the flow. After the
tree, the SRAM clock buffers hang on the parent of the nearest flop's leaf,
and five of them loaded the buffer that fed the six west input-register
leaves, which then came out about 48 ps late. The balance step moved every
sink of a leaf more than 40 ps off the mean onto the nearest on-time leaf,
with no bound, so one BUFx12 drove 86 clock pins over 33 um. It now keeps
each late leaf whole and feeds its buffer from the parent of the nearest
on-time leaf behind the same gate or port.

================================  ==============  ==============
Figure, sign-off                  Merge sinks     Feed the leaf
================================  ==============  ==============
r10 layout, slew at TT, ps        66.2            26.6
r10 layout, setup SS / hold FF    +45.5 / +9.0    +40.3 / +7.6
9855885, slew at TT, ps           29.2            27.3
9855885, setup SS / hold FF       +47.4 / +5.1    +29.7 / +5.5
================================  ==============  ==============

The setup loss on the new RTL comes from timing repair after the tree
taking another path through the sequencer's multiplier, not from the
clock arrivals, which moved by 2 ps. Not changed: the SRAM hookup measures
the nearest flop from the macro's corner rather than its clock pin, so one
SRAM clock buffer hangs on a parent 93 um away.
