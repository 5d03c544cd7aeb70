..
   ---------------------------------------------------------------------------
   r33.rst    Low-power version: first build and the SRAM gate trials
   ---------------------------------------------------------------------------

=============================================================
r33: low-power version, first build and the SRAM gate trials
=============================================================

The low-power RTL (``rtl/lp/``, a clock gate on each SRAM clock pin) passed
the locked testbench with A0's figures (12, 15, 0, 0 and 9,933 cycles),
and synthesis gave 55,115 cells where A0's RTL gives 52,876. Its log
shows that it kept its build of effort 2 for this RTL, where it keeps that
of effort 3 for A0's, and its gates are the 24 instantiated ones, none
merged. They fill A0's frozen core to 52.7% at the floorplan, against
A0's 51.7%.
Each build below went from the clock tree or from routing to GDS in a
folder of its own, and was judged by the flow's clock report
(``make clock-report``), the hold classes and the SRAM gate report.

1. Builds
=========

=====  ==========================================  ==========  ============  ==========  =========
Build  SRAM clock gate                             SRAM slew,  Port regs.,   SRAM hold   Hold
                                                   TT, max     max off mean  buffers     buffers
=====  ==========================================  ==========  ============  ==========  =========
1      On the tree net, driving the pin's wire;    139.4 ps    46.8 ps       n/a         n/a
       no hold repair after global routing
2      As 1, with A0's three hold repairs          139.4 ps    46.8 ps       n/a         n/a
3      On the tree net, buffer at the pin          42.3 ps     59.1 ps       305         2,231
4      As 3, climbing up to three nets             42.3 ps     67.1 ps       208         2,196
5      At the pin, behind the climbing buffer      56.1 ps     17.1 ps       262         2,109
       (pins of the pin placer)
=====  ==========================================  ==========  ============  ==========  =========

Slews are at TT, port spreads at SS from the mean of all the core clock's
flops, from the flow's clock report on the views' parasitics; hold buffers
are at FF from the hold classes. Build 2 shares build 1's tree. Builds 1
and 2 were not split into hold classes.

2. Build 1, signed off
======================

``signoff run signoff/vtu_lp.toml`` on build 1 passed every check but the
record, which has no row for the version yet:

.. code-block:: text

   figures: ... synth_cells=55095 die_area_um2=26482 core_area_um2=25711 cell_area_um2=10014
            power_mw=42.795 period_ns=1.111 setup_slack_ns=0.02165 hold_slack_ns=0.005341 ...
   SIGNOFF FAIL vtu_lp (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The power of 42.8 mW met the limit of 55 mW at the first try, as the plan
expected (43.5 mW). Setup at SS was +21.7 ps, on the path from a queue
macro's read data into the sequencer's multiplier, and hold at FF +5.3 ps.
The gates' enables kept at least 112.8 ps of clock-gating setup at SS.
But the queue macros' clock pins saw up to 139.4 ps of slew at TT, where
A0's SRAM clock pins see at most 48.6 ps: each gate stood beside a tree
driver and drove up to 98 um of wire to its pin. The sign-off command's
slew limit counts register clock pins only, so it passed.

A fresh review of the plan then found that leaving out the hold repair
after global routing dropped one of A0's margins (design review record,
L3), so build 2 put it back: it added 1,155 hold buffers at global routing
and 13 on the routed wires, where the routed repair now logs ``26 nets to
route again (13 changed, 13 new), 26 of them already without wires``. Its
sign-off run was stopped when build 3 began, since build 2 kept build 1's
slew.

3. Builds 3 and 4
=================

A leaf buffer at each pin behind the gate brought the SRAM slew to 42.3 ps
at TT, but the port registers then spread to 59.1 ps from the mean, past
the 55.5 ps that sign-off allows at SS. Build 4 let the gate climb a third
net and cut the SRAM hold buffers to 208, but the spread grew to 67.1 ps.
A probe of build 4's latest flops found the west input register
(``u_queue.in_desc_q``) 367 ps late at SS, below two tree nets that the
climbing gates had joined: the eight queue gates on
``clknet_2_0__f_clk``, a BUFx4's net, and eight page-TLB gates on
``clknet_leaf_5_clk`` above it. Each ICGx4 clock pin loads its net several
times as much as a buffer input. The sign-off runs of builds 3 and 4 were
stopped before their clock checks.

4. Build 5
==========

The gate now stands at its pin and drives it, and the SRAM clock buffer in
front of it climbs as for an ungated SRAM, so the tree nets carry only
buffer inputs. Build 5 keeps the third net of climb and A0's three hold
repairs: the SRAM pins arrive 9.5 ps after the flops' mean at SS on
average, the port registers spread over 33.6 ps, and the SRAM inputs take
262 hold buffers, where A0's take 591.

Two of the project's checks then failed on build 5. Its pins had been
placed by the pin placer for this netlist, so its abstract was not A0's
(``make DERIVATIVE=lp check-views-grade ... VIEWS_LABEL=LP``):

.. code-block:: text

   FAIL: LEF LP: pin axi_araddr[10] moved: [('M5', (204288, 0, 204312, 84))] to [('M5', (201888, 0, 201912, 84))]
   check-views-LP: FAIL (693 findings)

and its placed utilization was judged against A0's 52%:

.. code-block:: text

   FAIL utilization       55.1% = 9846 / (25711 - 6187 macros - 1651 channels) um2, target 52% +- 3

Its sign-off run was stopped. The version now places each pin where A0's
layout has it (``flow/pins_a0.tcl``, as the 1 GHz grade does), and its
floorplan check takes the 52.7% that A0's core gives for its netlist
(``flow/lp/floorplan.mk``). Build 6, from the floorplan on, is signed off
in run r34.
