..
   ---------------------------------------------------------------------------
   r48.rst    New outlines, scan chains and port buffers, first layouts
   ---------------------------------------------------------------------------

==============================================================
r48: new outlines, scan chains and port buffers, first layouts
==============================================================

Release 1.7's layouts missed utilization (58.7% to 60.0% placed against
52%, 53% or 51% +- 3, and 72.6% against 63% in the derivative), chain
length (863 or 864 flops against 820) and the views' 3 ps tolerance on A0
and A1. The specification's die-area limits were raised to 28,600 um2
(25,170 um2 for the derivative), derived from 52% with the mended netlist.
This run laid every level out again, twice, and judged the second set with
partial sign-off runs. Run r49 is the set that followed.

1. Outlines and chains
======================

A0's core is now the one that the floorplan derives at 52% from the
synthesized netlist (11faac3): 10,225.2 um2 of logic, 6,187.0 um2 of macros
and 1,651.2 um2 of pin channels give 27,502.1 um2, rounded to 262.224 x
105.03 um, in a die of 264.384 x 107.19 um (28,339.3 um2). The derivative's
sides are A0's times the square root of 0.88: 245.862 x 98.28 um in a die of
248.022 x 100.44 um (24,911.3 um2). Every level takes release 1.0's pin
table in its order, scaled to its edges, since the table's positions
belonged to the old die.

The 16 core chains of the port list cannot hold 13,798 core flops within
820 each (13,120 at most). The AXI chain held only its 86 flops, so it now
takes the core strip nearest them ahead of them (ed2fb3b): 17 chains of 816
or 817 flops, with one crossing, from the core clock to the AXI clock, on
chain 16. The project's floorplan check on the first placements:

.. code-block:: text

   vtu          PASS utilization  54.1% = 10663 / (27541 - 6187 macros - 1651 channels) um2, target 52% +- 3
                PASS scan-chains  17 chains, 13884 flops, at most 820 a chain
   vtu_1ghz     PASS utilization  54.2%, target 52% +- 3
   vtu_compact  PASS utilization  65.3% = 10657 / (24163 - 6187 macros - 1651 channels) um2, target 63% +- 3
   vtu_lp       PASS utilization  54.3%, target 53% +- 3
   vtu_rf       PASS utilization  53.1% = 10736 / (27541 - 4903 macros - 2419 channels) um2, target 51% +- 3

The scan shift simulation passed on A0's netlist with the mixed chain.

2. Views
========

A0's first layout failed the views check on one arc at every corner:

.. code-block:: text

   FAIL: timing slow: trim_ready setup rise to clk: model 173.47 ps, netlist 180.81 ps, 7.34 ps optimistic
   FAIL: timing typical: trim_ready setup rise to clk: model 123.20 ps, netlist 129.20 ps, 6.00 ps optimistic
   FAIL: timing fast: trim_ready setup rise to clk: model 97.28 ps, netlist 102.20 ps, 4.92 ps optimistic

The model's value is its table entry at the check's 20 ps slews, so the
difference is not interpolation. The port's buffer stood 21 um from its
pin, and the scan inputs, whose first cells stood 56 to 88 um from their
pins, were 1.1 to 1.8 ps optimistic; other inputs, with short port wires,
were within 0.8 ps. place_repair.tcl now sets every input buffer beside its
pin before detailed placement (d7ded7b). On the next A0 layout the largest
optimism of any arc at any corner was 0.94 ps (``scan_out[9]``, out_max at
SS), and the views check passed at all seven levels.

3. Partial sign-off of the second set
=====================================

Each level ran ``signoff run signoff/LEVEL.toml --record -j 3 --only
lock,design,bench,goals,size,placement,macros,grid,routing,power,ir,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,frozen``
from a worktree of d7ded7b.

===============  ==========  ========  ==========  ========  ===============
Level            Setup, ps   Hold, ps  Power, mW   Cells     Verdict
===============  ==========  ========  ==========  ========  ===============
``vtu``          +33.0       +6.5      98.71       60,277    PARTIAL
``vtu_a1``       +33.0       +6.5      98.71       60,314    PARTIAL
``vtu_1ghz``     +14.1       +8.1      107.58      60,010    PARTIAL
``vtu_compact``  +38.2       +8.6      98.65       60,277    PARTIAL
``vtu_lp``       +37.4       +6.6      43.17       60,284    FAIL
``vtu_lp_a1``    +37.4       +6.6      43.17       59,160    FAIL
``vtu_rf``       +19.7       +8.1      43.17       60,324    PARTIAL
===============  ==========  ========  ==========  ========  ===============

The low-power version and its stepping failed the electrical check:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 458 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: trim_ready

A later repair's logic remapping had taken out the buffer that placement
set beside the pin, and the port drove an AND2x4. The buffers are now kept
from later repair (4bf3987); in run r49 the port drives a buffer 2.7 um
from its pin.

4. The A1 slack report
======================

The project's A1 slack report failed the grade: force-miss 146.1 ps against
150 ps. Timed again, the report itself was wrong. It read each pin's
slack after a plain extraction with both corners loaded, and the slow
corner's timing then lacked the extracted wires:

=======================================================  ===========  ===========
A0's hit registers, D pin slack at SS                    port 0       port 1
=======================================================  ===========  ===========
The report as it was                                     264.3 ps     255.4 ps
The same session, extraction made for timing             96.5 ps      97.5 ps
A session on sign-off's own SS parasitics                119.2 ps     116.1 ps
=======================================================  ===========  ===========

The D pin's worst path is the range compare, which A1 does not touch. The
report now takes the slow corner with the extraction made for timing, at
the pins where the force-miss gate goes (7601dce). There it reads 535.0 ps
on A0, 547.3 on the grade, 543.1 on the derivative, 327.5 on the low-power
version and 452.1 on the register-file version, each above 150 ps, and a
reserve of 1,000 ps fails it, as it must. In sign-off's session the lookup
valid of A0's port 1 had 614.8 ps of slack at its hit gate.

5. Not run here
===============

Coverage, mutants, gatesim, equiv, rtl, structure, crossings, antenna, DRC
and LVS were not run on these layouts; run r50 runs every check.
