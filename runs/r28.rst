..
   ---------------------------------------------------------------------------
   r28.rst    Compact derivative, first try at the target die
   ---------------------------------------------------------------------------

=========================================================
r28: the compact derivative's first try at the target die
=========================================================

The first try put the frozen netlist into the derivative's die of
241.704 um by 96.39 um (23,297.8 um2) with every other setting of A0: RVT
clock tree, SRAM clock buffers on their nearest leaf parents, hold repaired
after the tree, after global routing and on the routed wires. Only the
outline and the pins were the derivative's. It was run to GDS in
``build/vtu_compact`` and signed off in a run of its own.

The floorplan step derived the fill from the synthesized netlist:

.. code-block:: text

   logic area                   9238.8 um2
   macros                       6187.0 um2
   macro pin channels           1651.2 um2
   frozen core 239.544 x 94.230 um (aspect 2.54), margin 1.08 um
   utilization in the frozen core 62.7%
   Pins: west  220 on M4, 28.928 to 68.076 um
   Macro rows: queue 20.16 um, page TLB 169.00 um, 25.19 um west and 25.19 um east of the page TLB

The placer raised its target density of 0.62 to 0.65 by itself (GPL-0302),
since the fill is above 0.62, and timing and routability took it to 0.686.
The placed design filled 65.8% of the free core. Global routing left 86
edges over capacity, each with free tracks on its layer, and its tightest
spot, 107% of what detailed routing can fill, lay at the mouth of the
even bank's way-0 pin channel (70.7, 66.1 um), where the channel's escapes
meet the logic. Detailed routing ended with no violation.

The table gives the steps' figures, from the flow's timing at SS and FF.

=========================  ==========  ==========  =============
Step                       Setup, ps   Hold, ps    Hold buffers
=========================  ==========  ==========  =============
Placement repair           +52.6       n/a         0
After the tree             +19.0       +5.6        1,092
After global routing       +17.2       +5.3        1,168
Routed (global-route RC)   +13.3       +5.0        69
=========================  ==========  ==========  =============

Sign-off passed every check but ``record``, which needs a committed row
for the new configuration:

.. code-block:: text

   SIGNOFF FAIL vtu_compact (not signed off): 28 passed; failed: record
   setup_slack_ns=0.042749 hold_slack_ns=0.007858 power_mw=98.613
   ir drop/VDD 1.986 %, drop/VSS 2.227 %; port_skew 0.031184 ns (at most 0.05555)
   cell_area_um2=10037.6 die_area_um2=23297.8

The die closes at its limit with A0's flow alone: +42.7 ps of setup at SS,
+7.9 ps of hold at FF, and the same power as A0. It took 2,329 hold
buffers, more than A0's 2,256, and 1,044 clock buffers, so the recovery of
the plan (specification, section 9.7) was tried next, in run r29. This
layout was not kept: the build folder was rebuilt by the runs that
followed.
