..
   ---------------------------------------------------------------------------
   r18.rst    Closing the 1 GHz speed grade
   ---------------------------------------------------------------------------

=====================================
r18 to r22: closing the 1 GHz grade
=====================================

The grade builds with ``make GRADE=1ghz`` from the RTL of 5f97244 with
811cf66, in the frozen A0 outline, with ``clk`` at 1000 ps. Three runs
closed it, each judged before the next was started.

r18 took the two levers that run r17 pointed to. Synthesis mapped the
netlist at the 1000 ps target to RVT, LVT and SLVT (52,797 cells, 4,515 of
them SLVT, met by 86 ps in its own estimate, against 50 ps with RVT and LVT
alone), and the clock tree was built of SLVT buffers. At the tree, the
flow's timing read +14.6 ps of setup at SS and +4.3 ps of hold, with the
flops' mean insertion at 252 ps against 353.8 ps (derated) in r17. It was
routed, but its pins were placed by the pin placer, not taken from A0, so
it was not signed off.

r19 placed every pin where the A0 layout has it and gave each SRAM clock
buffer relay buffers where its parent lay more than 40 um away (12
relays). Sign-off's timing, clock and electrical checks passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 451 s
   PASS  slack        42 of 42 items passed, 452 s
   PASS  clocks       16 of 16 items passed, 1033 s
   figures: period_ns=1 setup_slack_ns=0.030961 hold_slack_ns=0.005348

Hold at FF, +5.3 ps after 8 ps of uncertainty, was as thin as A0's. r20
repaired hold on the extracted routed wires to 6 ps instead of 1 ps. That
took 131 more hold buffers (2,103 in all, against 2,256 in A0), left setup
unchanged and raised hold at FF to +9.1 ps:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 375 s
   figures: period_ns=1 setup_slack_ns=0.030975 hold_slack_ns=0.009102

A fresh build of r19's settings in another folder gave the same timing to
the picosecond, so the flow repeats. No violation was left after routing,
so the grade needed no ECO on the routed database.

=============================  ==========  ============  ==========  ==========
Figure                         r17 (A0)    r18           r19         r20
=============================  ==========  ============  ==========  ==========
Setup at SS, ps                -50.6       +14.6 (CTS)   +31.0       +31.0
Hold at FF, ps                 +5.4        +4.3 (CTS)    +5.3        +9.1
Flops' mean insertion, SS, ps  328.0       252 (est.)    232.1       232.1
SRAM pins after flops, SS, ps  42.0        n/a           48.3        48.3
Longest SRAM hang, um          101.5       n/a           42.7        42.7
Hold buffers                   2,256       2,182         1,992       2,103
SLVT, placed                   0%          6.6%          6.0%        6.0%
=============================  ==========  ============  ==========  ==========

On r20, ``make path-groups`` finds no failing endpoint. The worst SRAM
read path has +29.5 ps of setup and the worst SRAM write +125.0 ps, at the
flow's own extraction, and the output ports meet with +19.0 ps. The nets
that A1 changes keep at least 174.0 ps (``make GRADE=1ghz a1-slack``).

r21 was the first whole sign-off run of r20's layout. Every check passed
but three: power and IR drop stopped on six input buffers of ``scan_in``
bits, named after their ports with the brackets, which the power run could
not match between the netlist and the SPEF, and the parasitics check found
those nets unannotated. With the bracket replaced by an underscore in the
buffer's name (commit 680f7a5), r22 built the same layout, with every
figure of the floorplan, view, clock and A1-slack checks unchanged, and
the sign-off command passed it whole:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 807 s
   PASS  mutants      2 of 2 items passed, 905 s
   figures: ... power_mw=107.24 period_ns=1 setup_slack_ns=0.030975 hold_slack_ns=0.009102 ...
   SIGNOFF PASS vtu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The r22 figures were written to ``runs/signoff.csv`` with ``--record``.
Power is 107.2 mW (98.7 mW in A0), 94.4 mW of it in the macros, and the IR
drop 2.25% on VDD and 2.23% on VSS. Clock-pin slew is 33.4 ps at TT and
port skew 14.7 ps. The mutants and coverage are A0's: 27 of 30 and 18 of
20 caught, the same survivors, 99.6% of lines and 99.2% of branches.

The project's own checks on r22's build:

=====================================  ===============================================
Check                                  Result
=====================================  ===============================================
Floorplan                              PASS: 54.4% placed, 1,938 spares (3.17%), SLVT
                                       6.0% placed, 17 chains of at most 807 flops
Scan shift                             PASS, 12,995 flops in 17 chains
Reset from X                           PASS on the RTL and the final netlist
Abstract against A0's                  PASS, 727 pins the same, obstructions the same
                                       on every metal and cut layer
View read-back                         FAIL: at FF the model's setup arc of
                                       ``trim_ready`` (fall) is 4.19 ps optimistic,
                                       against 3 ps allowed; listed in
                                       ``signoff/pending``
A1 nets                                174.0 ps at least, routed
=====================================  ===============================================

The optimistic arc runs from ``trim_ready`` at the west edge through its
input buffer, a 175 um wire and a carry chain to the skid counter of the
output stage at the east. At SS the same arc is 0.04 ps pessimistic, and
every other arc of the three corners is within 3 ps.

r23 judged r22's build once more with ``signoff run --release``, from
commit 6b05a37, whose records hold r22's figures and whose pending list
holds the view-check row above. It passed all 29 checks, the record
check among them, in 25 minutes:

.. code-block:: text

   SIGNOFF PASS vtu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
