..
   ---------------------------------------------------------------------------
   r29.rst    Compact derivative, recovery trials at the target die
   ---------------------------------------------------------------------------

=================================================
r29: the compact derivative's recovery, by trials
=================================================

Each item of the recovery plan (specification, section 9.7) was added to
the settings of run r28 in a folder of its own under ``/var/cache``,
restarted from the stage that it changes and run to GDS. Each was judged
by the flow's timing of the routed layout on global-route parasitics, its
hold buffers by origin, and the clock arrival at the descriptor input
register (``u_queue.in_desc_q``), the west port registers. One trial (c5)
was also signed off. Every trial routed with no violation.

The table gives each trial's change and figures. Setup is at SS and hold
at FF in the flow's timing, which read 29.4 ps below sign-off's setup on
r28's layout. The input register's arrival is the flow's estimate after
the tree, against the mean of all flops.

======  ==================================================  ========  =========  =======  ======  =====================
Trial   Change                                              Hold      Clock      Setup    Hold    In-register arrival,
                                                            buffers   buffers    ps       ps      mean, ps
======  ==================================================  ========  =========  =======  ======  =====================
c1      r28: A0's flow at the new die                       2,329     1,044      +13.3    +5.0    n/a
c2      LVT tree; SRAM buffers tried on higher nets         2,141     827        +11.9    +4.6    n/a
c3      c2, wires estimated from the extraction rules       1,927     827        +9.1     +6.5    n/a
c5      c3, no hold repair after global routing             1,321     827        +9.3     +3.9    336.0, 281.8
c6      c5 without the SRAM buffers' climb (tree only)      n/a       n/a        n/a      n/a     301.2, 280.6
c7      c5, a climbing buffer beside its new parent;        958       841        -27.2    +2.6    286.7, 269.7
        target density 0.68
c9      c5, target density 0.68                             968       841        -1.8     +1.6    330.4, 270.5
c8      c5, a climbing buffer beside its new parent         1,039     827        +0.6     +1.6    296.1, 280.9
c10     c8 with the target density set to 0.65              1,039     827        +0.6     +1.6    296.1, 280.9
======  ==================================================  ========  =========  =======  ======  =====================

The LVT tree needed 827 clock buffers where the RVT tree of r28 needed
1,044, and cut the hold buffers after the tree from 1,092 to 769. The
extraction rules changed the estimate at the tree enough that the SRAM
buffers chose other nets, and took 214 more hold buffers off. Leaving hold
out of the repair after global routing took the largest share: that repair
had put in 1,143 buffers for one end that missed, and the repair on the
extracted wires needed 543 instead.

Sign-off of c5 passed every check, with +41.0 ps of setup and +5.7 ps of
hold, but its port skew was 53.3 ps against a limit of 55.55 ps:

.. code-block:: text

   port_skew/func/SS/clk 0.05327 ns (at most 0.05555), u_queue.in_desc_q[52]$_DFF_P_/CLK at 0.3197, mean 0.2664

The descriptor input register sat 50 ps after the mean arrival, and the
west inputs took 409 hold buffers where A0 took 276. Trial c6 found the
cause: without the SRAM buffers' climb, the register arrives 35 ps
earlier. The queue macros stand beside that register, and their buffers,
moved up one level but still at the macro pins, hung tens of microns of
wire on the net that also feeds the register's leaves. In c8 a buffer that
climbs stands beside the driver of its new net and drives the long wire
itself. The register then arrives 15 ps after the mean, and the hold
buffers fall to 1,039.

The placer had raised the target density of 0.62 to 0.65 by itself, so
the design review asked for a density at or above the fill. A target of
0.68 (c7, c9) packed the logic tighter and cost 11 to 28 ps of setup for
about 80 fewer hold buffers, so the derivative sets 0.65, which gives the
layout of c8 exactly (c10). c10's settings are the ones committed, and its
build is signed off in run r30.
