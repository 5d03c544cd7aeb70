..
   ---------------------------------------------------------------------------
   r27.rst    A0's released layout: area by origin, hold buffers by cause
   ---------------------------------------------------------------------------

===================================================================
r27: A0's released layout, area by origin and hold buffers by cause
===================================================================

A compact derivative of the block must fit a die of at most 23,300 um2,
12% below A0's 26,482 um2, so the released A0 layout was measured. The
database is ``build/vtu/layout/results/asap7/vtu/base/6_final.odb``, the A0
layout built from the build inputs of release 1.0 (RTL 5f97244), with the
synthesized netlist ``build/vtu/synth/vtu.v`` and the views' SPEF per corner.
Its counts agree with run r16: 52,856 synthesized cells, 63,381 routed
instances and 10,032 um2 of standard cells. Two new targets read it, ``make
area-report`` (``flow/area_report.tcl``) and ``make hold-classes``
(``flow/hold_classes.tcl``), both in ``scripts/reports.mk``, run as ``make -f
Makefile -f scripts/reports.mk TARGET THREADS=4`` with ``REPORTS_DIR`` outside
the build, so that the build was only read. Each session took under 10
seconds.

1. Standard-cell area
=====================

Every instance of the final database is classed by its name, and the
synthesized netlist tells which names synthesis gave. Areas are LEF
outlines, fill and decap cells (75,293 cells, 8,713.4 um2) are left out, and
taps and endcaps are listed apart. The classes add up as follows.

=====================================  ========  ==========
Class                                  Cells     Area, um2
=====================================  ========  ==========
Synthesized logic, after sizing        51,688    8,032.7
Scan-flop growth (SDFH over DFFHQN)    (12,672)  923.8
Spares (285 sets of six and a tie)     1,995     236.9
Clock tree                             1,089     179.7
Port buffers                           714       56.0
Repair buffers and remapped logic      5,036     408.7
Hold buffers                           2,256     167.5
Ties                                   603       26.4
All without taps                       63,381    10,031.6
Taps and endcaps                       3,920     114.3
All with taps                          67,301    10,145.9
=====================================  ========  ==========

The swapped flops stand in the synthesized row, so the growth row adds no
cells of its own. The 10,032 um2 of the run table, which is the sign-off command's
``cell_area_um2``, is every standard cell of the final layout except fill,
decaps and taps (endcaps included with the taps). It leaves out the macros
too. The flow's own ``Design area 16333 um^2`` is the same cells with the
taps and the macros.

Synthesis left 52,856 cells of 8,092.4 um2. The flow removed 1,166 of them
(85.3 um2), mostly buffers that repair took out and cones that it rebuilt as
``remap*`` cells. The 51,688 that remain had 8,007.0 um2 at synthesis and
8,032.7 um2 now, less the scan growth, so sizing grew them by only 25.6 um2.
The scan swap of 12,672 flops costs 923.8 um2, the figure the floorplan
predicted (924.4 um2). The clock tree is 1,060 ``clkbuf*`` buffers
(176.3 um2), 24 ``sram_clkbuf*`` (2.9 um2) and 5 ``axi_clk_delay*``
(0.5 um2). The port buffers are 331 ``input*``, 382 ``output*`` and the one
``input_buffer_trim_ready`` of the placement repair script.

The stage of each added cell was found from the stage databases: a cell
belongs to the first stage whose database holds it, and a cell that only
the final database holds came from the repair on the routed wires.

=========================  ==================  =====================================  =======  ======
Stage database             Stage               Cells added                            Cells    um2
=========================  ==================  =====================================  =======  ======
``2_1_floorplan``          Floorplan repair    ``rebuffer*``                          11       0.8
``3_3_place_gp``           Global placement    ``rebuffer*`` (timing-driven)          3,892    294.3
``3_3_place_gp``           Global placement    ``input*``, ``output*``                713      55.8
``3_4_place_resized``      Placement repair    ``rebuffer*``                          509      50.8
``3_4_place_resized``      Placement repair    ``remap*``, ``load_slew*``             208      22.5
``3_4_place_resized``      Placement repair    ties split per load                    601      26.3
``4_1_cts``                After the tree      ``clkbuf*`` and SRAM, AXI buffers      1,089    179.7
``4_1_cts``                After the tree      ``rebuffer*``                          347      32.4
``4_1_cts``                After the tree      ``hold*``                              946      70.4
``5_1_grt``                After global route  ``remap*``, ``load_slew*``             69       8.0
``5_1_grt``                After global route  ``hold*``                              1,237    92.9
``6_final``                Routed wires        ``hold*``                              73       4.3
=========================  ==================  =====================================  =======  ======

No name was left unclassed. The repair cells inside the reset synchronizers
carry the prefix ``u_rst_core/`` and are counted with the others.

2. Macros, channels and utilization
===================================

The 16 fakeram7_128x64 macros take 5,778.4 um2 and the 4 fakeregfile_32x46
macros 408.6 um2, 6,187.0 um2 in all. The pin channels are 10 soft
blockages of 1,651.2 um2, equal to the floorplan's 8 um channel times the
macro heights.

=============================================  ==========
Area                                           um2
=============================================  ==========
Die                                            26,481.9
Core                                           25,711.0
Macros                                         6,187.0
Pin channels                                   1,651.2
Free core (core less macros and channels)      17,872.7
Band between the macro rows (58.27 um high)    14,758.0
Free core beside the macros in their rows      3,114.8
=============================================  ==========

The channels are not empty. Cells with their origin in one are 479 hold
buffers, 493 ties, 197 synthesized cells, 123 repair cells, 52 port
buffers, 26 clock buffers and 1,528 taps and endcaps. The synthesized cells,
the scan growth and the spares fill 9,253.0 um2, or 51.8% of the free core
(the floorplan's own estimate of the spares gave 51.7%). The final layout
fills 56.1% of it without taps and 56.8% with them.

3. Hold buffers by endpoint group
=================================

Each chain starts at a hold buffer whose input is driven by something other
than a hold buffer, and holds every hold buffer that it feeds. Its sinks
are the pins that it drives, and each sink is followed to the worst hold
path through it. A path that starts at an input port is classed by the
port's edge, and any other by its endpoint. A chain is classed by the
endpoint that would have the least slack without its buffers. Timing is
the views' SPEF at one corner a session, mode ``func`` with the scan paths
timed as in the layout flow, and the constraints' derates. Launch is the
early clock arrival at the launching clock pin, or the reference arrival of
an input, capture the late arrival at the capturing clock pin, and asked
is the hold requirement above the capture arrival (library hold plus 8 ps of
uncertainty, less reconvergence). The slack without buffers is the slack
less the hold buffers' delay on the same path, which is an estimate, since
taking a buffer out changes the loads and can move the worst path. The
table gives means in ps at FF.

======================  =======  =====  =====  ======  =======  ========  =====  =======  ========
Group                   Buffers  um2    Ends   Needed  Launch   Capture   Asked  Slack    Without
======================  =======  =====  =====  ======  =======  ========  =====  =======  ========
West inputs             276      23.3   149    148     159.6    181.0     8.4    +32.4    -15.0
North inputs            137      11.3   103    83      163.5    178.4     9.8    +27.4    -5.7
South inputs            44       3.2    38     10      165.4    180.9     11.7   +18.8    -0.4
SRAM 128x64 write data  344      25.6   273    108     152.9    199.4     48.6   +53.8    +3.4
SRAM 128x64 address     16       1.2    11     1       155.0    189.8     52.7   +52.7    +13.9
SRAM 128x64 enables     5        0.3    6      2       158.8    198.0     53.1   +52.2    +11.4
SRAM 32x46 write data   208      17.1   165    152     157.9    202.0     39.3   +36.1    -16.6
SRAM 32x46 address      18       1.1    27     22      158.4    202.3     41.4   +39.2    -10.3
Scan (SI)               596      39.6   510    53      154.5    180.5     8.3    +26.3    +6.7
Register D              612      44.9   587    1       153.3    180.8     6.5    +30.8    +17.2
All                     2,256    167.5  1,869  580
======================  =======  =====  =====  ======  =======  ========  =====  =======  ========

"Needed" counts the ends whose slack without buffers is below 0. At SS the
chains count as follows. A few of them change group there, since another of
their ends has the least slack without buffers.

======================  =======  ====  ======  =======  ========  =====  ========
Group                   Buffers  Ends  Needed  Launch   Capture   Asked  Without
======================  =======  ====  ======  =======  ========  =====  ========
West inputs             276      149   142     307.5    355.8     -4.5   -15.3
North inputs            137      103   65      316.4    355.5     7.2    -7.6
South inputs            44       38    7       324.5    356.9     13.7   +9.3
SRAM 128x64 write data  344      274   3       302.7    395.7     37.9   +67.7
SRAM 32x46 write data   208      167   3       309.1    399.7     19.9   +31.4
SRAM 128x64 address     15       11    0       300.3    369.1     46.1   +96.4
SRAM 128x64 enables     5        6     0       302.5    394.9     47.0   +70.9
SRAM 32x46 address      18       27    0       313.1    400.2     23.8   +44.1
Scan (SI)               595      508   2       302.3    353.7     4.1    +33.4
Register D              614      589   0       302.5    355.3     0.9    +54.0
======================  =======  ====  ======  =======  ========  =====  ========

No chain ends at an east input (``seg_*``) or at an output port, and every
sink lies on a timed hold path. Every scan and register end is clocked
from another leaf than the flop that launches it.

.. code-block:: text

   Corner fast, mode func with scan paths timed, vtu_fast.spef, derates of the constraints
   2256 hold buffers in 1841 chains; 0 chain sinks on no timed hold path.
   Group                    Buffers     Area Chains   Ends Needed  Launch               Capture
   SRAM 32x46 write data        208     17.1    165    165    152  157.9 (154.2 to 161.4) 202.0 (199.9 to 204.7)
   register D                   612     44.9    595    587      1  153.3 (142.0 to 160.9) 180.8 (167.5 to 189.6)
   west inputs                  276     23.3    153    149    148  159.6 (158.9 to 162.4) 181.0 (176.7 to 187.1)

(the columns after capture are left out here)

4. Causes
=========

The input ports need their buffers at both corners. Their minimum input
delay of 0 stands at the mean clock arrival of a reference flop, and the
hold check takes that arrival early (0.95) and the capture flop's late
(1.05). At FF the west inputs
launch at 159.6 ps and capture at 181.0 ps, 21.4 ps apart, and at SS 48.3 ps
apart. Without the buffers 148 of the 149 west ends would miss, by 15.0 ps on
average at FF. The north inputs are 15 ps apart at FF and 83 of 103 would
miss. The south inputs (AXI, resets and scan) would miss at 10 of 38 ends.

The SRAM inputs need theirs at FF. The macro clock pins arrive 35 to 47 ps
after the launching flops at FF (46.5 and 44.1 ps at the two write-data
groups), so the late SRAM clock adds to the hold
check instead of easing it, and the macros ask 48.6 to 53.1 ps above their
clock at the 128x64 pins and 39.3 to 41.4 ps at the 32x46 pins. Without the
buffers, 152 of the 165 queue write-data ends and 108 of the 273 page-TLB
write-data ends would miss at FF, by up to 32.1 and 36.3 ps. At SS the same
ends keep +31.4 and +67.7 ps on average, because the requirement is smaller
there (19.9 and 37.9 ps) and the paths are slower.

The scan and register-to-register chains are the largest groups, 1,208
buffers and 84.5 um2, and on the final wires they are hardly needed. Every
end is on a leaf other than its launching flop's, and the capture leaf
arrives 26 to 28 ps later than the launch at FF (derated), against a
requirement of 6.5 to 8.3 ps. Without their buffers 53 scan ends and one
register end would miss at FF, and 2 scan ends at SS. The chains were put
in after the tree (946 buffers) and after global routing (1,237) on
estimated wires, with the flow's 5 ps and 1 ps of margin beyond the
uncertainty, and these figures do not show which of them the estimate
needed.

Each target was seen to fail, with exit 2, on ``3_place.odb``, which has
no hold buffers (``no hold buffers (hold*) in .../3_place.odb``).

5. Not done
===========

No buffer was taken out, and no layout was timed without its buffers. The
slack without buffers is the estimate described above. The typical corner
was not timed, nor mode ``shift``. The area and hold figures of A1 and of
the 1 GHz grade were not measured. The floorplan utilization uses the
spares as placed, not the floorplan's estimate of them. The README's 54.1%
placed utilization was not reproduced, since its basis is not stated.
