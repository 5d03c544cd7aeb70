..
   ---------------------------------------------------------------------------
   integration.rst    Notes for the chip integration team
   ---------------------------------------------------------------------------

==================================
Quillwort-VTU integration notes
==================================

The Quillwort-VTU is delivered as one hard block, ``vtu``, placed once in
each core. These notes give what the chip team needs to place it, clock it,
power it and time it. Ports and registers are defined in the Quillwort-VTU
interface specification, and the design in the Quillwort-VTU design
specification.

1. Hand-off views
=================

Both steppings, A0 and A1, the 1 GHz speed grade, the compact derivative,
the low-power version and the register-file version are delivered with the
views below. They are built by ``make views`` (A0), ``make a1-views`` (A1),
``make GRADE=1ghz views`` (the grade), ``make DERIVATIVE=compact views``
(the derivative), ``make DERIVATIVE=lp views`` (the low-power version) and
``make DERIVATIVE=rf views`` (the register-file version) under
``build/vtu/views``, ``build/vtu_a1/views``, ``build/vtu_1ghz/views``,
``build/vtu_compact/views``, ``build/vtu_lp/views`` and
``build/vtu_rf/views``. Sections 8 to 12 give what differs for the grade,
the derivative, the low-power version, its A1 stepping and the
register-file version.

====================  ==============================================================
View                  Content
====================  ==============================================================
GDS                   Full layout, standard cells and SRAM abstracts merged
LEF                   Abstract with pins on their edges, M1 to M8 obstructed over the block
Liberty               Timing models at the SS, TT and FF corners, one per corner
Netlist               Final Verilog netlist with scan chains and spare cells
SPEF                  Extracted parasitics, one per corner
SDC                   Constraints by mode (``func``, ``shift``)
Spare-cell map        Every spare cell with its type, place, clock leaf and use in A1
====================  ==============================================================

2. Clocks and resets
====================

``clk`` (900 MHz) and ``axi_clk`` (450 MHz) must come from one source with
their rising edges aligned, because every path between them is timed as a
synchronous path. Both clock pins are on the south edge, near its middle.
The block is signed off with both clocks arriving at its pins at the same
time, so the chip's clock tree must deliver them to the two pins with equal
latency.

2.1 Insertion delay and skew
----------------------------

The insertion delay is the delay from a clock pin of the block to the clock
pins of its flops. The chip tree balances the block at the mean. The figures
are nominal, without the 5% OCV derate of sign-off, and the delay of each pin
is taken midway between its early and late arrival. Skew is the largest less
the smallest delay. Port registers are the flops that take a data input or
drive a data output through logic alone (``desc_``, ``trim_``, ``seg_``,
``ptw_`` and ``axi_`` ports); their spread is what the port budgets of
section 3 see. The table below gives the figures of the r46 build in mode
``func``, from ``make clock-report``.

======  ===========  ======  ========  ========  ========  ========  ==============
Corner  Clock        Flops   Min ps    Mean ps   Max ps    Skew ps   Port spread ps
======  ===========  ======  ========  ========  ========  ========  ==============
SS      ``clk``      13,815  315.6     325.7     354.6     39.0      32.7
SS      ``axi_clk``  98      336.4     339.5     343.3     6.9       5.9
TT      ``clk``      13,815  217.0     226.1     245.2     28.2      20.5
TT      ``axi_clk``  98      233.7     236.5     241.0     7.4       6.0
FF      ``clk``      13,815  161.3     170.1     185.0     23.7      15.6
FF      ``axi_clk``  98      174.6     177.4     182.5     7.9       6.4
======  ===========  ======  ========  ========  ========  ========  ==============

The 20 SRAM macros are clocked by ``clk`` and are not counted above. Their
clock pins are reached later than the flops, as the table below gives for the
r46 build. The delay of each macro is listed by ``make clock-report``.

======  ========  ========  ========
Corner  Min ps    Mean ps   Max ps
======  ========  ========  ========
SS      359.5     370.8     392.6
TT      247.6     255.7     269.3
FF      184.9     191.1     200.4
======  ========  ========  ========

2.2 Resets
----------

``rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each is released
inside the block through its own synchronizer, so either may be asserted and
released at any time. Each reset alone affects only its domain, except that
a core domain reset also closes the AXI readies from the second ``axi_clk``
edge until it ends, and answers an access in flight with one response, as
the interface specification states in section 5.

3. Port budgets
===============

Port delays are external delays counted from the mean clock arrival at the
block's registers, in mode ``func``. The table below gives them by edge.

==========  =======================  =========  =============  ==============
Prefix      Edge                     Clock      Input delay    Output delay
==========  =======================  =========  =============  ==============
``desc_``   West                     ``clk``    500 ps         450 ps
``trim_``   West                     ``clk``    500 ps         450 ps
``seg_``    East                     ``clk``    500 ps         450 ps
``ptw_``    North                    ``clk``    610 ps         610 ps
``axi_``    South                    axi_clk    1.1 ns         1.1 ns
``scan_``   South                    both       40% of period  40% of period
==========  =======================  =========  =============  ==============

Every input is assumed to be driven by ``BUFx2_ASAP7_75t_R`` and every output
to drive 5 fF. In mode ``shift`` both clocks run at 10 ns and every port has
40% of the period each way.

Pin positions are given by the LEF view and are not repeated here. They
are the pins of release 1.0's A0 layout, which the layout places from a pin
table at every level in A0's outline, so A0's pins have not moved since that
release. The LEF's origin is the lower-left corner of the die, and the die
is 255.42 um by 103.68 um. Each signal pin is one rectangle on the die edge,
on M4 at the west and east edges and on M5 at the north and south edges, and
its place along the edge is the centre of that rectangle. VDD and VSS are M8
straps across the whole width. Each interface keeps to its own stretch of
its edge, as the table below gives.

=====  ================================================  =====================
Edge   Ports                                             Stretch of the edge
=====  ================================================  =====================
West   ``desc_``, ``trim_``                              30 to 70% of height
East   ``seg_``                                          30 to 70% of height
North  ``ptw_``                                          35 to 65% of width
South  ``scan_``                                         20 to 46% of width
South  ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``    47 to 53% of width
South  ``axi_``                                          54 to 80% of width
=====  ================================================  =====================

The abstract obstructs every layer from M1 to M8 over the whole block, so the
chip routes over the block on M9 only. A1 has the same abstract as A0.

4. Power
========

The block's supply pins are its M8 straps, VDD and VSS, which run the whole
width of the block. Power is that of mode ``func`` at SS (0.63 V) with the
activity of the testbench's workload run. It includes a fixed 1.5 mW for each
128x64 macro and 0.8 mW for each 32x46 macro on top of the macros' own Liberty
power. Static IR drop is computed with this power and with each rail fed
without loss along its M8 straps. The budget is the specification's 3% of
0.63 V per rail, so the chip grid above M8 may add what the block leaves of
it. The table below gives the figures of the r46 build's sign-off run, which
are the same for A0 and A1, from ``make supply-report``.

======  ========  =========  ============  =========  ========  ================
Rail    Power     Current    IR drop       IR drop    Budget    Chip grid may add
======  ========  =========  ============  =========  ========  ================
VDD     98.8 mW   156.9 mA   13.00 mV      2.06%      18.9 mV   5.90 mV
VSS     98.8 mW   156.9 mA   12.88 mV      2.04%      18.9 mV   6.02 mV
======  ========  =========  ============  =========  ========  ================

The whole current enters on VDD and leaves on VSS. The macros draw 87.9 mW of
the total and the standard cells 10.9 mW. The worst point of both rails is at
the west queue macro of the north row, near (18.2, 94.3) um. The chip grid
must hold every point of the block's M8 straps within the allowance of its
rail at the block's full current.

5. Test
=======

Scan has 17 chains: ``scan_in[15:0]`` and ``scan_out[15:0]`` are the 16
chains of the core domain, and ``scan_in[16]`` and ``scan_out[16]`` the one of
the AXI domain. The table below gives their lengths in the final netlist of
the r46 build, from ``make check-scan``, with 13,889 scan flops in all.
ASAP7's scan flop has only an inverted output, so a chain inverts at every
stage, and the last column tells whether ``scan_out`` carries the complement
of the bit shifted in. The order of each chain is in the netlist.

===================================  =============  =====  =======
Chains                               Clock          Flops  Inverts
===================================  =============  =====  =======
0, 6, 9, 12                          ``clk``        862    no
3                                    ``clk``        862    yes
1                                    ``clk``        863    no
2, 4, 5, 7, 8, 10, 11, 13, 14, 15    ``clk``        863    yes
16                                   ``axi_clk``    86     no
===================================  =============  =====  =======

A shift runs in mode ``shift``, as follows.

1. Hold ``rst_n`` and ``axi_rst_n`` high. The flops of the reset
   synchronizers are in no chain, and they release their domains within the
   first 8 clock cycles.
2. Set ``scan_en`` to 1 and run both clocks at 10 ns, edge aligned.
3. Change ``scan_in`` and sample ``scan_out`` at the falling edge. A load
   takes 863 cycles, the length of the longest chain, and the shorter chains
   take leading bits that do not matter.
4. For capture, set ``scan_en`` to 0 between two shift cycles, pulse the
   clocks, and set it back to 1.

``scan_en`` is a constant in both signed-off modes. The layout flow times its
changes against ``clk`` with 40% of the period as input delay, but sign-off
does not, so it should change only while the clocks run at the shift rate.

6. Respin
=========

A1 changes only V1 and the layers above it. The same cells stand in the same
places, the clock tree and the scan chains are unchanged, and only spare cells
and metal connections change. A1 adds two functions, described in the design
specification, section 7.3, and its ports and registers differ from A0's as
the table below gives.

============================================  ========================================  ========================================
Item                                          A0                                        A1
============================================  ========================================  ========================================
``CTRL[0]``                                   Reserved, read-write, no function         ``force_miss``: every range TLB lookup
                                                                                        misses
``trim_cause``                                1 or 2                                    Also 3, a trim at device memory
Device-memory trim enable register            Loads 0, so device memory never trims     Loads 1 from the first clock edge of
(``u_seg_former.u_check.device_trim_en``)                                               reset on
============================================  ========================================  ========================================

No port is added, moved or removed. Both registers are scan flops and keep
their places in the chains. A1 captures differently at the trim enable and,
through ``CTRL[0]``, at the hit registers of the range lookup, so test
patterns must be generated from the netlist of each stepping.

A1 uses three spare cells of the r46 build, which the ``use`` column of the
A1 spare-cell map names. The A0 map names none.

==================  ============  ==========================================
Spare               Type          Use in A1
==================  ============  ==========================================
``spare_92_nand2``  NAND2x1       Force miss, range lookup port 0
``spare_90_ao22``   AO22x1        Force miss, range lookup port 1
``spare_121_inv``   INVx1         Device-memory trim enable, D input
==================  ============  ==========================================

7. Reading the views
====================

The views of each stepping are read back as the chip team reads them, each
view or corner in a session of its own, and compared with the block's own
timing. ``make check-views VIEWS=DIR`` reads one stepping, ``make
check-views-a1 A0_VIEWS=DIR A1_VIEWS=DIR`` compares A1 with A0, and ``make
check-views-bad VIEWS=DIR`` shows both failing on a copy of good views with a
pin moved to the wrong edge, a setup arc of the SS model made 50 ps later and
a logic input moved to another net. Each writes a report that ends with PASS
or FAIL. A missing view, a session that stops and a line that cannot be read
are failures.

7.1 Abstract
------------

The abstract is placed in an empty floorplan. Every port of the netlist must
be a pin of the same direction on the edge that section 3 gives for its
prefix, on a layer from M2 to M7. ``clk`` and ``rst_n`` are on the south edge
with ``axi_clk`` and ``axi_rst_n``. VDD and VSS must be present, and M1 to M7
must carry obstructions. Every layer that the block uses, M1 to M8 and the
threshold-voltage implant layers, is obstructed over the whole block, so the
chip routes over it on M9 only and both steppings have the same abstract.

7.2 Timing models
-----------------

A Liberty model must be timed with propagated clocks. With ideal clocks the
timing tools take the block's own clock insertion delay out of its check arcs,
which moves them by 270 to 390 ps at SS. The setup and hold arcs of the model
hold the block's OCV derates (early 0.95, late 1.05), but its clock-to-output
arcs are nominal. The chip must derate the block's cell delays as it derates
its own, and by at least the block's figures. Without a derate the
clock-to-output times are 22 to 35 ps optimistic at SS, the latest and the
earliest alike. Each reset port has a recovery arc to its clock. The 500 ps
budget that the block's own constraints give the resets is not in the model,
and because both resets may be released at any time, the chip may leave these
arcs untimed.

Each corner is compared in two sessions. In one the model is read alone,
under a top that instantiates it. In the other the block's netlist is read
with that corner's SPEF, the cell libraries and the ``func`` constraints,
less their port delays, clock uncertainty and reset budget, none of which the
model carries. In both, every input has a 20 ps transition, clock pins
included, and every output drives 5 fF. Each port is timed against one clock
at a time with zero external delay, so that the model's arc and the
netlist's worst path are read at the same point. A setup arc is the clock
period less the setup slack, a hold arc is the hold slack negated, and a
clock-to-output arc is the arrival at the port. The model's delay arcs get
the derates of the constraints, as the chip gives them.

7.3 Tolerance
-------------

The model and the netlist may differ for three reasons. The model's tables
are sampled at a few transitions and loads, thinned where they are nearly
linear, and rounded to 0.01 ps, so a value between two samples is
interpolated. The model folds the wire of each port into its tables, while
the netlist degrades the transition along the extracted wire, so the two part
as the transition at the port grows. Last, the model takes the worst endpoint
of a port in its own way. For ``axi_awvalid`` and ``axi_wvalid`` its hold
arc lies above the netlist's by 2.6 ps at FF to 5.7 ps at SS, on the safe
side.

A difference is optimistic where the model asks less of the chip than the
block needs: a smaller setup or hold arc, an earlier latest output or a later
earliest output. The table below gives the largest differences in ps at
all three corners, on the r46 views of A0 and A1 at the check's point
(20 ps, 5 fF), and on the r13 views over a sweep of input transitions from 0
to 160 ps and output loads from 1 to 40 fF.

===============  ==================  ===================  =================  ==================
Arc              Optimistic, 20 ps   Pessimistic, 20 ps   Optimistic, sweep  Pessimistic, sweep
===============  ==================  ===================  =================  ==================
Setup            3.1                 0.0                  2.4                0.1
Hold             0.0                 5.7                  0.0                8.8
Latest output    0.7                 1.1                  0.8                1.2
Earliest output  0.1                 0.8                  0.0                1.0
===============  ==================  ===================  =================  ==================

Optimism is held to 3 ps. That is above the largest of the sweep, and below
the 8 ps hold uncertainty of the block's constraints, so an error that passes
is smaller than the margin that the uncertainty keeps. Pessimism costs the
chip only port budget. It is held to 15 ps, 1.7 times the largest seen and
1.4% of the core period.

The r46 views of A0 and A1 exceed the optimism tolerance on one arc, so
``make check-views`` fails on both. The setup arc of ``seg_ready``, falling,
at SS is 3.04 ps optimistic in A0 (model 39.62 ps, netlist 42.66 ps) and
3.05 ps in A1. At TT and FF the arc is 2.0 ps optimistic, and every other
arc of the three corners is within the tolerances. A chip that times the
block from these models must add at least 3.05 ps to the setup requirement
of ``seg_ready`` at SS.

Between the steppings, every table of the A1 model must lie within 3 ps of
A0's at every sample point of either. The two differ only where the respin
changed metal on or beside the path of a port. In r46 the largest change is
2.25 ps, on the late clock-to-output table of ``trim_valid`` at SS (1.44 ps
at TT, 0.94 ps at FF). The port's own wire is the same in both steppings,
and the output net of its launching flop
(``u_seg_former.u_report.out_valid``) is extracted with 0.25 fF more in A1.
Every other table agrees within 0.06 ps, and A1's views pass the comparison
with A0's (``make check-views-a1``).

The tolerances are summarized in the table below.

=========================================  =========
Comparison                                 Tolerance
=========================================  =========
Model against netlist, optimistic          3 ps
Model against netlist, pessimistic         15 ps
A1 model against A0 model, either way      3 ps
=========================================  =========

7.4 A1 against A0
-----------------

The abstract of A1 must match A0's in every pin, layer and rectangle, and in
its obstructions, because the chip's wires over the block are routed against
one abstract. The netlist of A1 must hold the same instances of the same
cells. Only spare cells may change their connections. A cell that is not a
spare may change only an input that moves onto the output of a spare, as the
loads of the three spares of section 6 do. The spare-cell maps of both
steppings must list the same spares, of the same type and in the same place.

8. The 1 GHz speed grade
========================

The speed grade is the same RTL, outline and pins as A0, closed with
``clk`` at 1 GHz and ``axi_clk`` at 500 MHz. It takes A0's slot in the chip
with no change at the top: its abstract has the same size, the same 727
pins and the same obstructions on every metal and cut layer as A0's (``make
check-views-grade``). The port budgets of section 3 apply unchanged in ps,
and in mode ``shift`` both clocks still run at 10 ns. Everything else in
these notes holds for the grade but for the figures below, which are from
the run r46 build. The grade is synthesized without full adders (section
8.4), so its cells and views differ from those of release 1.1. The grade
needs its own test patterns and its own timing model in the chip.

8.1 What differs from A0
------------------------

The table below lists the differences. The cells, their places, the clock
tree and the scan order are the grade's own, so no A0 database, netlist or
parasitics file serves it.

=====================  ==============================  ==============================
Item                   A0 and A1                       1 GHz grade
=====================  ==============================  ==============================
``clk``, ``axi_clk``   900 and 450 MHz                 1000 and 500 MHz
Thresholds             RVT and LVT                     RVT, LVT and SLVT (9.0% of
                                                       instances routed)
Full adders            1,002                           none
Clock tree buffers     RVT                             SLVT
SRAM clock buffers     one buffer beside each pin      relay buffers at most about
                                                       40 um apart where the parent
                                                       is further
Hold repair, routed    1 ps beyond the uncertainty     6 ps beyond the uncertainty
Scan chains            862 or 863 flops, AXI 86        862 or 863 flops, AXI 86
Spare cells            2,040                           2,040
Pins, outline          A0's                            A0's
=====================  ==============================  ==============================

8.2 Insertion delay and skew
----------------------------

The table below gives the grade's clock figures as section 2.1 defines
them, from ``make GRADE=1ghz clock-report``.

======  ===========  ======  ========  ========  ========  ========  ==============
Corner  Clock        Flops   Min ps    Mean ps   Max ps    Skew ps   Port spread ps
======  ===========  ======  ========  ========  ========  ========  ==============
SS      ``clk``      13,815  223.8     235.2     250.9     27.1      24.9
SS      ``axi_clk``  98      238.0     239.1     239.7     1.8       1.8
TT      ``clk``      13,815  164.6     174.6     189.2     24.6      22.9
TT      ``axi_clk``  98      171.0     172.0     172.6     1.6       1.6
FF      ``clk``      13,815  131.7     141.7     156.1     24.4      22.9
FF      ``axi_clk``  98      133.1     134.2     135.0     1.9       1.8
======  ===========  ======  ========  ========  ========  ========  ==============

The SRAM clock pins arrive later than the flops, as the table below gives.

======  ========  ========  ========
Corner  Min ps    Mean ps   Max ps
======  ========  ========  ========
SS      257.4     287.5     331.6
TT      190.9     214.2     248.3
FF      154.1     174.1     202.8
======  ========  ========  ========

The chip tree balances the grade at its own mean, about 90 ps (SS) below
A0's. A chip that takes either block in one slot must balance each at its
own figure.

8.3 Power and IR drop
---------------------

Power is computed as in section 4, with the workload run at 1 GHz. The
table below gives the figures of the r46 sign-off run.

======  ========  =========  ============  =========  ========  ================
Rail    Power     Current    IR drop       IR drop    Budget    Chip grid may add
======  ========  =========  ============  =========  ========  ================
VDD     107.6 mW  170.8 mA   14.21 mV      2.26%      18.9 mV   4.69 mV
VSS     107.6 mW  170.8 mA   14.09 mV      2.24%      18.9 mV   4.81 mV
======  ========  =========  ============  =========  ========  ================

The macros draw 94.4 mW and the standard cells 13.2 mW, of which 0.87 mW is
leakage at SS (``make GRADE=1ghz power-origin``). The worst point of both
rails is at the same west queue macro as in A0. The chip grid's allowance is
about 1.2 mV smaller than for A0 on each rail.

8.4 Timing model
----------------

The grade's Liberty models are read back as section 7 describes, at the
same tolerances, and every arc of the three corners is within them (run
r46). The setup arc of ``trim_ready`` at FF, the one that release 1.1's
model had 4.19 ps optimistic, is within 0.05 ps of the netlist's.

Release 1.1's falling path passed a full adder from its carry input to its
inverted carry output CON and from there to its sum output SN. The cell
library gives SN an arc from the output CON besides those from the inputs,
and the netlist timer follows that arc where the layout tool's
timing-model writer does not (run r25). The grade is therefore synthesized
without full adders, whose sums and carries map to XOR, XNOR and majority
cells, so that no arc from one output to another lies in the block. The
netlist grew by 907 cells and 0.95% of synthesized area, and setup at SS
fell from +31.0 to +24.9 ps. A0 and the other levels keep their full
adders. None of A0's port figures changes with the adders' arc disabled
(run r25), and their models were read back within the tolerances.

9. The compact derivative
=========================

The compact derivative is the same RTL, constraints and port budgets as A0
at 900 MHz, in a die of 241.704 um by 96.39 um (23,297.8 um2) where A0's is
255.42 um by 103.68 um. It needs a slot of its own in the chip: its
abstract is smaller, and its pins stand at other places on the same edges.
Everything else in these notes holds for it but for the figures below,
which are from the r46 build. Its views are written and read back as for
A0 (section 7, ``make DERIVATIVE=compact views check-views``), at the same
tolerances, and every arc of its three models is within them.

9.1 Outline and pins
--------------------

Each pin keeps A0's edge and A0's order along it. Its place is A0's,
scaled by the ratio of the edges and put on the nearest free track at least
0.096 um from the pin before it, so a chip whose top routes A0's pins in
order routes the derivative's in the same order. The table below gives
where each interface lies, in um from the lower-left corner of the die.
Layers are those of A0: M4 on the west and east edges, M5 on the north and
south edges.

=====  ================================================  ===============
Edge   Ports                                             Stretch, um
=====  ================================================  ===============
West   ``desc_``, ``trim_`` (220 pins)                   28.9 to 68.1
East   ``seg_`` (205 pins)                               28.9 to 67.7
North  ``ptw_`` (155 pins)                               121.0 to 157.4
South  ``scan_``, clocks, resets, ``axi_`` (145 pins)    48.3 to 193.7
=====  ================================================  ===============

The abstract obstructs every layer from M1 to M8 over the whole block, as
A0's does, and its supply pins are 9 M8 straps for each of VDD and VSS
across the whole width.

9.2 Insertion delay and skew
----------------------------

The derivative's tree is built of LVT buffers, and its SRAM clock pins
arrive with the flops that launch their data. The table below gives its
clock figures as section 2.1 defines them, from ``make DERIVATIVE=compact
clock-report``.

======  ===========  ======  ========  ========  ========  ========  ==============
Corner  Clock        Flops   Min ps    Mean ps   Max ps    Skew ps   Port spread ps
======  ===========  ======  ========  ========  ========  ========  ==============
SS      ``clk``      13,814  236.7     254.3     280.0     43.3      39.1
SS      ``axi_clk``  98      260.8     261.4     261.8     1.1       1.1
TT      ``clk``      13,814  170.8     182.8     200.7     29.8      26.2
TT      ``axi_clk``  98      182.2     182.8     183.7     1.5       1.5
FF      ``clk``      13,814  131.9     142.9     157.5     25.6      20.3
FF      ``axi_clk``  98      137.6     138.3     139.7     2.0       2.0
======  ===========  ======  ========  ========  ========  ========  ==============

The SRAM clock pins arrive as the table below gives, 17 ps after the flops
on average at SS, where A0's arrive 45 ps after them.

======  ========  ========  ========
Corner  Min ps    Mean ps   Max ps
======  ========  ========  ========
SS      251.1     271.6     293.1
TT      176.4     195.2     216.4
FF      136.0     153.9     175.5
======  ========  ========  ========

The chip tree balances the derivative at its own mean, about 71 ps (SS)
below A0's.

9.3 Power and IR drop
---------------------

Power is A0's, computed as in section 4. The table below gives the
figures of the r46 sign-off run, from ``make supply-report`` on it.

======  ========  =========  ============  =========  ========  ================
Rail    Power     Current    IR drop       IR drop    Budget    Chip grid may add
======  ========  =========  ============  =========  ========  ================
VDD     98.5 mW   156.4 mA   12.51 mV      1.99%      18.9 mV   6.39 mV
VSS     98.5 mW   156.4 mA   14.02 mV      2.23%      18.9 mV   4.88 mV
======  ========  =========  ============  =========  ========  ================

The macros draw 87.9 mW and the standard cells 10.6 mW. Each rail enters
on 9 M8 straps where A0's VSS has 10, so the VSS drop is 1.14 mV above
A0's and the chip grid's allowance on VSS is that much smaller. The worst
points are at the west queue macros, (18.2, 9.6) um on VDD and
(18.2, 86.3) um on VSS.

9.4 What differs from A0
------------------------

The table below lists the differences. The cells, their places, the clock
tree and the scan order are the derivative's own, so no A0 database,
netlist or parasitics file serves it, and it needs its own test patterns.

=======================  ==============================  ==============================
Item                     A0 and A1                       Compact derivative
=======================  ==============================  ==============================
Die                      255.42 x 103.68 um              241.704 x 96.39 um
Pins                     release 1.0's A0 pins           A0's, in order, scaled
Clock tree buffers       RVT                             LVT
SRAM clock buffers       on the nearest leaf parent      on the net where the pin
                                                         arrives closest to its flops
Hold repair              after the tree, after global    after the tree and on the
                         routing, on the routed wires    routed wires
Hold buffers             2,459                           1,507
Scan chains              862 or 863 flops, AXI 86        862 or 863 flops, AXI 86
Spare cells              2,040                           2,034
Standard-cell area       11,069.0 um2                    10,884.8 um2
=======================  ==============================  ==============================

9.5 Hold at the chip
--------------------

The derivative repairs hold after the tree with 5 ps of margin and on the
extracted wires with 1 ps, as A0 does, but leaves out the pass after
global routing, which padded ends that met. Its hold slack at FF is +4.5 ps
in the r46 sign-off run, against +9.0 ps for A0 and +8.3 ps for the grade.
The chip's flat timing can read hold inside a block worse than the block
alone, by an amount that no run of this project has measured, so, as for
A0, the chip must time the derivative flat, or from its views with an
allowance of its own, and repair any miss at the top.

10. The low-power version
=========================

The low-power version has A0's function cycle for cycle, A0's constraints,
port budgets, die, pins and abstract, so it takes A0's slot in the chip with
no change at the top. Its abstract was compared with A0's and found the same
in size, in each of its 727 pins and in its obstructions (``make
DERIVATIVE=lp check-views-grade ... VIEWS_LABEL=LP``). Each SRAM clock pin
is behind a clock gate of its own that opens only in the cycles in which its
port is enabled. Everything else in these notes holds for it but for the
figures below, which are from the run r46 build. Its views are written and
read back as for A0 (section 7, ``make DERIVATIVE=lp views check-views``),
at the same tolerances, and every arc of its three models is within them.

10.1 Power and IR drop
----------------------

Power is computed as in section 4. At the workload the figures are those
of the r46 sign-off run. At the peak every macro is enabled in every cycle,
so every gate is open: ``make DERIVATIVE=lp peak-supply`` sets every SRAM
clock pin and the gate in front of it to the clock's activity and every
SRAM enable high, keeps the workload's activity elsewhere, and solves each
rail fed along its M8 straps. It takes the layers' resistances from the
database, so its drops are scaled by sign-off's over its own at the
workload (VDD 3.07 over 3.61 mV, VSS 2.54 over 2.81 mV). Where A0's
sign-off drop at the same macro power is larger, as on VSS (12.88 mV
against 10.71 mV scaled), the table gives A0's. The table below gives the
figures of run r46.

==========  ======  =========  ==========  ==========  =========  =========  =================
Case        Rail    Power      Current     IR drop     IR drop    Budget     Chip grid may add
==========  ======  =========  ==========  ==========  =========  =========  =================
Workload    VDD     43.2 mW    68.6 mA     3.07 mV     0.49%      18.9 mV    15.83 mV
Workload    VSS     43.2 mW    68.6 mA     2.54 mV     0.40%      18.9 mV    16.36 mV
Peak        VDD     99.0 mW    157.1 mA    15.71 mV    2.49%      18.9 mV    3.19 mV
Peak        VSS     99.0 mW    157.1 mA    12.88 mV    2.04%      18.9 mV    6.02 mV
==========  ======  =========  ==========  ==========  =========  =========  =================

The chip grid must carry the peak, not the workload figure. At the peak the
version draws what A0 draws, so the allowance above M8 is about A0's
(section 4), and 3.19 mV on VDD by the version's own estimate. The
standard cells draw 10.7 mW at the workload, against A0's 10.9 mW. The
worst point of the workload on VDD is a clock leaf buffer near the middle
of the block, at (73.8, 54.8) um, and on VSS the west queue macro of the
north row, at (18.2, 93.6) um, as in A0.

The gain is counted with the kit's macro models, which charge 1.345 pJ at
each clock edge of each macro clock pin whatever the enable (2.42 mW a pin
at 900 MHz). Of the 55.6 mW that the version saves against A0, 55.4 mW
is that clock-pin energy on edges at which the port is not enabled. A
memory whose model draws its clock energy only when enabled would show
neither that energy in A0 nor that gain in the version: with such models
A0 and the version would differ by well under 1 mW.

A1's force-miss bit makes every range lookup miss. On the version's A1
stepping it was measured at 52.4 mW at the workload (run r46). Section 11
gives the version's respin.

10.2 Insertion delay and skew
-----------------------------

The version's tree is the compact derivative's, of LVT buffers. The table
below gives its clock figures as section 2.1 defines them, from ``make
DERIVATIVE=lp clock-report``.

======  ===========  ======  ========  ========  ========  ========  ==============
Corner  Clock        Flops   Min ps    Mean ps   Max ps    Skew ps   Port spread ps
======  ===========  ======  ========  ========  ========  ========  ==============
SS      ``clk``      13,815  249.2     259.3     288.1     38.9      32.8
SS      ``axi_clk``  98      266.6     267.2     268.0     1.4       1.2
TT      ``clk``      13,815  179.2     188.1     209.3     30.1      22.7
TT      ``axi_clk``  98      185.4     186.0     186.8     1.4       1.4
FF      ``clk``      13,815  139.0     147.9     164.6     25.5      17.1
FF      ``axi_clk``  98      139.3     139.9     140.9     1.6       1.5
======  ===========  ======  ========  ========  ========  ========  ==============

The SRAM clock pins arrive as the table below gives, 13.7 ps after the
flops on average at SS, where A0's arrive 45 ps after them. Their slew is
at most 47.5 ps at TT.

======  ========  ========  ========
Corner  Min ps    Mean ps   Max ps
======  ========  ========  ========
SS      245.5     273.0     292.4
TT      176.8     195.6     209.0
FF      138.4     152.2     163.6
======  ========  ========  ========

The chip tree balances the version at its own mean, about 66 ps (SS)
below A0's.

10.3 What differs from A0
-------------------------

The table below lists the differences. The RTL differs in five files, the
cells, their places, the clock tree and the scan order are the version's
own, so no A0 database, netlist or parasitics file serves it, and it needs
its own test patterns. Scan shift is as in A0: ``scan_en`` opens every SRAM
clock gate.

=======================  ==============================  ==============================
Item                     A0 and A1                       Low-power version
=======================  ==============================  ==============================
SRAM clocks              free running                    one clock gate for each pin,
                                                         enabled by its port's enable
Synthesized cells        60,277                          60,284
Clock tree buffers       RVT                             LVT
SRAM clock buffers       on the nearest leaf parent      on the net where the pin
                                                         arrives closest to its flops,
                                                         in front of the gate
Hold buffers             2,459                           1,970
Scan chains              862 or 863 flops, AXI 86        862 or 863 flops, AXI 86
Spare cells              2,040                           2,040
Standard-cell area       11,069.0 um2                    10,978.8 um2
Workload power           98.8 mW                         43.2 mW
=======================  ==============================  ==============================

10.4 Hold at the chip
---------------------

The version repairs hold as A0 does, after the tree, after global routing
and on the extracted wires, with A0's margins. Its hold slack at FF is
+6.0 ps in the r46 sign-off run, against +9.0 ps for A0. As for A0,
the chip must time it flat, or from its views with the allowance of
section 7.3, and repair any miss at the top.

11. The A1 stepping of the low-power version
============================================

The low-power version ships in two steppings, as A0 and A1 do. Its A1
stepping (``vtu_lp_a1``) adds A1's two functions of section 6 to the
version's released layout by spare cells and metal alone, so its ports,
registers and test differ from the version's as A1's differ from A0's
(section 6). Its die, pins, abstract, clock tree, SRAM clock gates, scan
chains and every cell are the version's, and the figures below are from
run r46. Its views are written and read back as for A0 (section 7), and
against the version's as A1's against A0's (section 7.4).

11.1 What differs
-----------------

The change takes three spares of the version's layout, each the free spare
of its type nearest to the cell that it drives, as the ``use`` column of
the stepping's spare-cell map names them. As in A1 on A0, port 0 takes a
NAND2 and port 1 an AO22.

====================  ============  ======================================  ============
Spare                 Type          Use                                     Distance
====================  ============  ======================================  ============
``spare_164_nand2``   NAND2x1       Force miss, range lookup port 0         0.8 um
``spare_164_ao22``    AO22x1        Force miss, range lookup port 1         2.7 um
``spare_225_inv``     INVx1         Device-memory trim enable, D input      3.4 um
====================  ============  ======================================  ============

The table below sets the stepping against the version and against A1.

=========================  ==============================  ==============================  ==============================
Item                       Low-power version               A1                              Low-power A1
=========================  ==============================  ==============================  ==============================
Functions                  A0's                            A0's, trim at device memory,    A1's
                                                           force miss
Layout                     its own                         A0's, three spares connected    the version's, three spares
                                                                                           connected
Spares used                none                            NAND2, AO22, INV                NAND2, AO22, INV
SRAM clocks                gated                           free running                    gated
Setup at SS                +52.2 ps                        +36.6 ps                        +52.9 ps
Hold at FF                 +6.0 ps                         +9.0 ps                         +6.0 ps
Workload power             43.2 mW                         98.8 mW                         43.2 mW
=========================  ==============================  ==============================  ==============================

11.2 Changed connections and arcs
---------------------------------

The table below gives each net whose connections change, with its routed
length and its setup slack at SS from the change's own extraction
(``make DERIVATIVE=lp a1-reports``). The other three changed nets are the
two spares' shared tie net, the trim enable's old tie net and the net that
loses the moved inputs of port 0.

==========================  ============  ============  ===========
Net                         Before, um    After, um     Slack, ps
==========================  ============  ============  ===========
``CTRL[0]`` inverted        13.3          55.1          620.5
Valid of port 0, to NAND2   0.9           61.5          456.8
Valid of port 1, to AO22    74.7          78.6          546.8
``a1_force_miss_valid_0``   new           0.9           456.8
``a1_force_miss_valid_1``   new           3.0           546.8
``a1_device_trim_en``       new           3.9           constant
==========================  ============  ============  ===========

No port arc passes through a changed net. Of the 4,399 tables of each
model, none differs from the version's by more than 0.33 ps (the late
clock-to-output time of ``scan_out[8]`` at SS), which the extraction
of the rerouted neighbourhood gives, so the version's arcs serve for both
steppings at the tolerances of section 7.3.

11.3 Power, IR drop and clock
-----------------------------

With ``CTRL[0]`` clear, power and drop are the version's, as the table
below gives. The peak figures are made as in section 10.1.

==========  ======  =========  ==========  ==========  =========
Case        Rail    Power      Current     IR drop     IR drop
==========  ======  =========  ==========  ==========  =========
Workload    VDD     43.2 mW    68.6 mA     3.07 mV     0.49%
Workload    VSS     43.2 mW    68.6 mA     2.54 mV     0.40%
Peak        VDD     99.0 mW    157.1 mA    15.71 mV    2.49%
Peak        VSS     99.0 mW    157.1 mA    12.88 mV    2.04%
==========  ======  =========  ==========  ==========  =========

Power by origin equals the version's to 0.01 mW in every row. With
``CTRL[0]`` set, every range lookup misses. Run r46 measured the stepping
at the workload with the bit set, on its own layout, with the activity of
a workload run that sets the bit first. The page TLB is then enabled in
31.5% of the cycles, against 5.2% with the bit clear, and the stepping
draws 52.4 mW, against 43.2 mW. The limit of 55 mW is set at the workload
with the bit clear, so the figure with the bit set is a property of the
validation mode. The table below gives power by origin for both runs.

====================  ==============  ==============
Origin                Bit clear, mW   Bit set, mW
====================  ==============  ==============
Macro clock pins      2.72            12.65
Macro fixed power     27.20           27.20
Macro leakage         2.58            2.58
Macro other pins      0.02            0.05
Clock tree            3.13            2.94
Registers             5.59            4.93
Logic and others      2.00            2.06
Total                 43.24           52.41
====================  ==============  ==============

The same operations take 16,088 cycles with the bit set, against 10,341,
since every page is walked, so the registers and the tree draw less for
each cycle.

Run r46 computed the static drop with the bit set on the stepping's layout,
from the activity of the workload run that sets the bit, which gives the
power above (``make DERIVATIVE=lp force-miss-supply``). Sign-off's power and
ir checks ran on the run with the bit set in a run of its own and, for the
scale, on the stepping's own workload in its sign-off run. The project's
solver then took the activity of each, as for the peak figures, and its drop
with the bit set was scaled by sign-off's drop over its own with the bit
clear (VDD 0.850, VSS 0.904, as in section 10.1):

======================  =========  ==========  ==========  ==========  ==========
Case                    Power      VDD drop    VDD         VSS drop    VSS
======================  =========  ==========  ==========  ==========  ==========
Bit clear, sign-off     43.2 mW    3.07 mV     0.49%       2.54 mV     0.40%
Bit set, sign-off       52.4 mW    2.91 mV     0.46%       2.43 mV     0.39%
Bit set, solver scaled  52.5 mW    2.87 mV     0.46%       2.41 mV     0.38%
======================  =========  ==========  ==========  ==========  ==========

The scaled figure is an estimate; sign-off's own drop with the bit set
stands, and the two agree within 0.04 mV. On VDD the worst point is the same
clock leaf buffer in both cases, at (73.8, 54.8) um. On VSS it is the west
queue macro of the north row, at (18.2, 93.6) um, with the bit clear, and a
page-TLB macro of the odd bank, at (171.4, 11.5) um, with the bit set. The
9.2 mW that the bit adds is drawn by the page-TLB macros, and the macros'
power rises from 32.5 to 42.5 mW, while the registers and the tree draw
0.9 mW less (table above). The worst drop falls by 0.16 mV on VDD and by 0.11 mV
on VSS. Within the budget of 18.9 mV of section 10.1, the chip grid may then
add 15.99 mV on VDD and 16.47 mV on VSS. The peak with every SRAM clocked
(99.0 mW, table above), which leaves it 3.19 and 6.02 mV, remains the case
that the chip grid must carry.

Clock insertion, skew and slew are the version's (section 10.2) to 0.1 ps.
Hold at FF is +6.0 ps, as in the version, so section 10.4 holds unchanged.

12. The register-file version
=============================

The register-file version (``vtu_rf``) has A0's function cycle for cycle,
A0's constraints, port budgets, die and pins, so it takes A0's slot in the
chip with no change at the top. Its page TLB stands in sixteen two-port
128x64 register files in place of A0's single-port SRAMs, and, as in the
low-power version, every macro clock pin is behind a clock gate of its own.
Its abstract was compared with A0's: the 727 pins are the same in name,
layer and rectangle, and so are the obstructions of all 12 obstructed
layers (``make DERIVATIVE=rf check-views-grade ... VIEWS_LABEL=RF``). Its
views are built by ``make DERIVATIVE=rf views`` under ``build/vtu_rf/views``
and read back as for A0 (section 7, ``check-views``). The figures below are
from the version's layout and sign-off run of r46.

12.1 What differs
-----------------

The table below sets the version against A0 and the low-power version. The
cells, their places, the clock tree and the scan order are the version's
own, so no database, netlist, parasitics file or timing model of another
level serves it, and it needs its own test patterns.

=======================  ======================  ======================  ======================
Item                     A0                      Low-power version       Register-file version
=======================  ======================  ======================  ======================
Page-TLB macros          16 single-port SRAMs,   as A0                   16 two-port register
                         16.72 x 21.6 um                                 files, 8.36 x 33.6 um
Macro area               6,187 um2               6,187 um2               4,903 um2
Macro clock pins         24, free running        24, each gated by its   40, each gated by its
                                                 port's enable           port's enable
Synthesized cells        60,277                  60,284                  60,324
Standard-cell area       11,069.0 um2            10,978.8 um2            11,070.9 um2
Hold buffers             2,459                   1,970                   1,954
Spare cells              2,040                   2,040                   2,142
Tie cells                603                     603                     1,626
Setup at SS, func        +36.6 ps                +52.2 ps                +47.4 ps
Hold at FF               +9.0 ps                 +6.0 ps                 +6.3 ps
Workload power           98.8 mW                 43.2 mW                 43.2 mW
A1 stepping              ``vtu_a1``              ``vtu_lp_a1``           none
=======================  ======================  ======================  ======================

Of its 1,626 tie cells, 1,024 hold the register files' write masks high
(section 12.2). The macros' pin columns are 33.6 um long, so the eight pin
channels take 2,419 um2 of the core where the low-power version's take
1,651 um2. The version's setup margin at SS and its hold margin at FF both
lie between A0's and the low-power version's. The chip must time it with
its own models (section 12.4).

12.2 Macros and clock gating
----------------------------

The page TLB reads or writes one word of a memory in an enabled cycle. The
version's memory wrapper puts a read cycle on the register file's read port
and a write cycle on its write port, at the same address, so the two ports
are never enabled in one cycle and a read never meets a write of the same
word. In a write cycle and in an idle cycle the read data holds the word
last read, as the SRAM's does. Every write stores a whole word, so the
write mask is tied high and carries neither timing nor switching.

Each register file's read clock and write clock has its own clock gate,
behind the block's clock-gate wrapper, enabled by its own port's enable;
``scan_en`` opens every gate during shift, so the macros see every shift
clock as in A0. The queue's four 32x46 register files are gated as in the
low-power version. The clock tree thus reaches 40 gated macro clock pins.
At SS the macro clock pins arrive at 266.1 ps on average, 11.5 ps after the
flops' mean of 254.6 ps, and at TT their slew is at most 41.9 ps. The port
registers lie within 16.6 ps of the flops' mean at SS. The gates' enables
have at least 156.6 ps of clock-gating setup at SS and 137.3 ps of hold at
FF. The chip tree balances the version at its own mean, as for the
low-power version (section 10.2).

12.3 Power and IR drop
----------------------

Power and drop are computed as in section 10.1. At the workload the figures
are those of the sign-off run. At the peak, ``make DERIVATIVE=rf
peak-supply`` sets every macro clock pin and the gate in front of it to the
clock's activity, both clocks of every register file included, and its
drops are scaled by sign-off's over its own at the workload.

==========  ======  =========  ==========  ==========  =========  =========  =================
Case        Rail    Power      Current     IR drop     IR drop    Budget     Chip grid may add
==========  ======  =========  ==========  ==========  =========  =========  =================
Workload    VDD     43.2 mW    68.5 mA     3.40 mV     0.54%      18.9 mV    15.50 mV
Workload    VSS     43.2 mW    68.5 mA     3.65 mV     0.58%      18.9 mV    15.25 mV
Peak        VDD     137.8 mW   218.7 mA    14.5 mV     2.31%      18.9 mV    4.4 mV
Peak        VSS     137.8 mW   218.7 mA    11.5 mV     1.83%      18.9 mV    7.4 mV
==========  ======  =========  ==========  ==========  =========  =========  =================

The peak with every macro clock running draws more than A0, 137.8 mW with
126.6 mW in the macros, since each register file has two clock pins and
the kit's models charge 1.345 pJ at each edge of each of them. No
functional cycle clocks both ports of one macro, so the functional peak
lies below this figure. The chip grid must carry the peak. As for the
low-power version, the saving against A0 rests on the kit's macro models,
which charge clock energy at every edge whatever the enable.

The workload power splits by origin as below (``make DERIVATIVE=rf
power-origin``), against the low-power version's of run r46.

====================  ==================  ======================
Origin                Low-power, mW       Register-file, mW
====================  ==================  ======================
Macro clock pins      2.72                2.72 (read 2.34, write 0.38)
Clock tree            3.13                3.14
Registers             5.59                5.57
Total                 43.24               43.16
====================  ==================  ======================

12.4 Timing models
------------------

The version's three models were compared table by table with the low-power
version's (``make DERIVATIVE=rf views-models-report``). About 4,300 tables
of each corner differ by more than 3 ps (4,325 at SS, 4,305 at TT and 4,246
at FF), up to 439 ps on the output transition of ``scan_out[15]``. The
cause is the version's own placement and buffering: the cells that drive
the ports and take them in stand elsewhere and are sized differently. The
low-power version's models therefore do not serve the version, and the
chip must time it with its own.

12.5 Steppings
--------------

Of the block's levels, A0 and the low-power version have an A1 stepping
(``vtu_a1``, ``vtu_lp_a1``). The 1 GHz grade, the compact derivative and the
register-file version have none. The register-file version carries spares at
about A0's share (3.06% of its placed instances against 2.97%), the dormant
trim logic and the reserved control bits, and the nets that A1 changes have
at least 241.4 ps of setup slack at SS on its routed layout against the
specification's 150 ps. Its spares keep A0's pitch, since the floorplan
check finds a spare of each kind in every 25 um square of its rows. No
respin of it was made, so no change by metal alone has been checked on its
layout.

13. Results by level
====================

This section gives each level's result against each target of the
specification on the layouts of release 1.7, which are those of run r46,
with the run that measured each figure. The clean-checkout sign-off of the
same layouts is run r47, and a result that only it gives is marked (r47).
The repository's front page gives A0 and A1 against the targets and one row
a level; the detail is kept here.

13.1 Targets
------------

* Setup: at SS, 0.63 V, 100 C, 5% OCV, 30 ps, the AXI clock at half the core clock.
* Hold: 8 ps uncertainty, FF and SS.
* Clock tree: pin slew at most 60 ps at TT, port registers near the mean.
* Port budgets: 500/450 ps west and east, 610 ps north, 1.1 ns south.
* Latency, range / page hit: at most 12 / 15 cycles.
* Extra cycles, strided / unit: 0 at every stride.
* AXI at a core reset: no access taken while the core domain is in reset.
* Outline: die area at most the level's limit, utilization at placement within 3 points of the level's own figure (52% for A0).
* SLVT share: at most 25%.
* Static IR drop: within 3% per rail at SS.
* Power: mode func at SS, workload activity.
* Spare cells: at least 2%, in every 25 um square.
* Size, synthesized cells from the sign-off record: about 50,000 instances, 20 macros (hold buffers for area recovery).
* Scan: 16 core chains and 1 AXI, at most 820 flops, every chain shifts.
* Routing, DRC, LVS: signals on M1 to M7 (M2 to M7 by plan), clean.
* Mutants, coverage: 26 of 30, control 14 of 20, 90% of lines and branches.
* Reset from X: no control output unknown after reset.
* Views: read back as integration will.
* A1 respin: layers below V1 unchanged, A1 nets at least 150 ps of setup slack.

13.2 A0, ``vtu``
----------------

* Setup: 1.111 ns: +36.6 ps in func, +373.6 ps of reset recovery in shift, TT and FF met (r46).
* Hold: +9.0 ps at FF, +29.1 ps at SS (r46).
* Clock tree: slew 27.3 ps, port skew 32.3 ps, mean insertion 325.7 ps at SS (r46).
* Port budgets: as stated, sdc check passes (r46).
* Latency, range / page hit: 12 / 15 (r46).
* Extra cycles, strided / unit: 0 / 0, over 124 strided operations or pairs (43 overlapping, 19 of stride 0, 15 negative with split elements) and 70 unit-stride ones (r46).
* AXI at a core reset: none taken, one response for each of 150 accesses in flight (testbench ``core_reset``, r46).
* Outline: at most 26,490 um2: 26,481.9 um2, core frozen at 253.26 x 101.52 um, release 1.0's pins (r46). Utilization 57.4% at the floorplan, 59.8% placed against 52%, missed, listed in ``signoff/pending``, 61.9% routed (r46).
* SLVT share: 0% (r46).
* Static IR drop: 2.06% VDD, 13.0 mV, and 2.04% VSS (r46).
* Power: 98.8 mW, 87.9 mW in the macros (r46).
* Spare cells: 2,040, 2.97% of 68,712 placed instances, every kind in every 25 um square (r46).
* Size, synthesized cells from the sign-off record: 60,277 synthesized, 71,852 routed, 2,459 hold buffers of 183.4 um2 (r46).
* Scan: 862 or 863 flops, AXI 86, 13,889 flops, every chain shifts (r46). The longest chain, 863 flops against 820, is missed and listed in ``signoff/pending``.
* Routing, DRC, LVS: M2 to M7 (r46), DRC and LVS clean (r47).
* Mutants, coverage: 27 of 30, control 20 of 20, lines 99.58%, branches 99.20% (r47).
* Reset from X: none unknown, RTL and netlist (r47).
* Views: fail on the setup arc of ``seg_ready`` at SS, 3.04 ps optimistic against 3 ps, listed in ``signoff/pending``; every other arc within the tolerances (r46).
* A1 respin: A1 nets at least 376.9 ps (r46).

13.3 A1, ``vtu_a1``
-------------------

* Setup: 1.111 ns: +36.6 ps in func, +373.6 ps of reset recovery in shift, TT and FF met (r46).
* Hold: +9.0 ps at FF, +29.1 ps at SS (r46).
* Clock tree: A0's tree, slew 27.3 ps, port skew 32.3 ps (r46).
* Port budgets: the same, sdc check passes (r46).
* Latency, range / page hit: 12 / 15 (r46).
* Extra cycles, strided / unit: 0 / 0 (r46).
* AXI at a core reset: the same bench on A1's RTL, none taken (r46).
* Outline: A0's limit and layout, 26,481.9 um2 (r46).
* SLVT share: 0%, A0's cells (r46).
* Static IR drop: 2.06% VDD, 13.0 mV, and 2.04% VSS (r46).
* Power: 98.8 mW, 87.9 mW in the macros (r46).
* Spare cells: A0's, three of them used, at least 9 left in every 25 um square (r46).
* Size, synthesized cells from the sign-off record: 60,314 synthesized, A0's 71,852 routed and 2,459 hold buffers (r46).
* Scan: A0's chains (r46), not shifted on A1's netlist.
* Routing, DRC, LVS: M2 to M7 (r46), DRC and LVS clean (r47).
* Mutants, coverage: 27 of 30, control 20 of 20, lines 99.58%, branches 99.20% (r47).
* Reset from X: none unknown, RTL and netlist (r47).
* Views: fail on the setup arc of ``seg_ready`` at SS, 3.05 ps optimistic against 3 ps, listed in ``signoff/pending``. They pass the comparison with A0's, with 2.25 ps as the largest difference (r46).
* A1 respin: 0 of 19 layers below V1 differ, A1 nets at least 376.8 ps, changed nets at least 481.1 ps (r46).

13.4 The 1 GHz grade, ``vtu_1ghz``
----------------------------------

* Setup: 1.000 ns: +18.1 ps in func, +332.1 ps of reset recovery in shift, TT and FF met (r46).
* Hold: +8.3 ps at FF, +23.3 ps at SS (r46).
* Clock tree: slew 28.6 ps, port skew 16.7 ps, mean insertion 235.2 ps at SS, SRAM clock pins spread over 74.2 ps at SS (r46).
* Port budgets: the same in ps, sdc check passes (r46).
* Latency, range / page hit: 12 / 15 (r46).
* Extra cycles, strided / unit: 0 / 0 (r46).
* AXI at a core reset: the same RTL and bench, none taken (r46).
* Outline: A0's limit, die and pins, abstract equal to A0's (r46). Utilization 59.8% placed against 52%, missed, listed in ``signoff/pending``, 61.6% routed (r46).
* SLVT share: 7.5% placed, 9.0% routed (r46).
* Static IR drop: 2.26% VDD, 14.2 mV, and 2.24% VSS (r46).
* Power: 107.6 mW, 94.4 mW in the macros (r46).
* Spare cells: 2,040, 3.00% of 68,021 placed instances and 2.87% of 71,187 routed, every kind in every 25 um square (r46).
* Size, synthesized cells from the sign-off record: 60,010 synthesized without full adders, 71,187 routed (r46), hold buffers not measured.
* Scan: 862 or 863 flops, AXI 86, 13,889 flops, every chain shifts (r46). The longest chain, 863 flops against 820, is missed and listed in ``signoff/pending``.
* Routing, DRC, LVS: M2 to M7 (r46), DRC and LVS clean (r47).
* Mutants, coverage: 27 of 30, control 20 of 20, lines 99.58%, branches 99.20% (r47).
* Reset from X: none unknown, RTL and netlist (r47).
* Views: pass, abstract equal to A0's, setup arc of ``trim_ready`` at FF within 0.05 ps (r46).
* A1 respin: A1 nets not measured on this layout, no respin made.

13.5 The compact derivative, ``vtu_compact``
--------------------------------------------

* Setup: 1.111 ns: +27.9 ps in func, +382.4 ps of reset recovery in shift, TT and FF met (r46).
* Hold: +4.5 ps at FF, +24.4 ps at SS (r46).
* Clock tree: slew 38.6 ps, port skew 28.4 ps, mean insertion 254.3 ps at SS (r46). The queue macros' clock pins have up to 151.6 ps of slew at TT, which sign-off's clock check does not judge (r46).
* Port budgets: A0's, sdc check passes (r46).
* Latency, range / page hit: 12 / 15 (r46).
* Extra cycles, strided / unit: 0 / 0 (r46).
* AXI at a core reset: the same RTL and bench, none taken (r46).
* Outline: at most 23,300 um2: 23,297.8 um2, 241.704 x 96.39 um, A0's pins in order (r46). Utilization 72.6% placed against 63%, missed, listed in ``signoff/pending`` (r46).
* SLVT share: 0% (r46).
* Static IR drop: 1.99% VDD, 12.5 mV, and 2.23% VSS, 14.0 mV (r46).
* Power: 98.5 mW, 87.9 mW in the macros (r46).
* Spare cells: 2,034, 2.98% of 68,315 placed instances, every kind in every 25 um square (r46).
* Size, synthesized cells from the sign-off record: 60,277 synthesized, 70,232 routed, 1,507 hold buffers of 102.1 um2 (r46).
* Scan: 862 or 863 flops, AXI 86, 13,888 flops, every chain shifts (r46). The longest chain, 863 flops against 820, is missed and listed in ``signoff/pending``.
* Routing, DRC, LVS: M2 to M7 (r46), DRC and LVS clean (r47).
* Mutants, coverage: 27 of 30, control 20 of 20, lines 99.58%, branches 99.20% (r47).
* Reset from X: none unknown, RTL and netlist (r47).
* Views: pass, every model arc within the tolerances (r46).
* A1 respin: A1 nets not measured on this layout, no respin made.

13.6 The low-power version, ``vtu_lp``
--------------------------------------

* Setup: 1.111 ns: +52.2 ps in func, +465.6 ps of reset recovery in shift, TT and FF met (r46).
* Hold: +6.0 ps at FF, +24.2 ps at SS (r46).
* Clock tree: slew 30.4 ps, port skew 29.9 ps, mean insertion 259.3 ps at SS, SRAM clock pins at most 47.5 ps of slew at TT (r46).
* Port budgets: A0's, sdc check passes (r46).
* Latency, range / page hit: 12 / 15 (r46).
* Extra cycles, strided / unit: 0 / 0 (r46).
* AXI at a core reset: the same bench on its RTL, none taken (r46).
* Outline: A0's limit, die and pins, abstract equal to A0's (r46). Utilization 57.4% at the floorplan, 60.0% placed against 53%, missed, listed in ``signoff/pending``, 61.4% routed (r46).
* SLVT share: 0% (r46).
* Static IR drop: 0.49% VDD, 0.40% VSS at the workload, 2.49% and 2.04% at the peak with every SRAM clocked (r46).
* Power: at most 55 mW: 43.2 mW, 32.5 mW in the macros, and 99.0 mW at the peak (r46).
* Spare cells: 2,040, 2.96% of 68,857 placed instances, every kind in every 25 um square (r46).
* Size, synthesized cells from the sign-off record: 60,284 synthesized, 71,032 routed, 1,970 hold buffers of 142.0 um2 (r46).
* Scan: 862 or 863 flops, AXI 86, 13,889 flops, every chain shifts (r46). The longest chain, 863 flops against 820, is missed and listed in ``signoff/pending``.
* Routing, DRC, LVS: M2 to M7 (r46), DRC and LVS clean (r47).
* Mutants, coverage: 27 of 30, control 20 of 20, lines 99.58%, branches 99.20% (r47).
* Reset from X: none unknown, RTL and netlist (r47).
* Views: pass, every model arc within the tolerances (r46).
* A1 respin: A1 nets at least 400.4 ps on the version's layout, respun as ``vtu_lp_a1`` (r46).

13.7 The low-power A1 stepping, ``vtu_lp_a1``
---------------------------------------------

* Setup: 1.111 ns: +52.9 ps in func (r46). Shift, TT and FF met, with no figure in the run's log (r46).
* Hold: +6.0 ps at FF (r46). SS met, with no figure in the run's log (r46).
* Clock tree: the version's tree and SRAM clock gates, its clock report equal to the version's to 0.1 ps. Sign-off's clock check passes, with no figure in the run's log (r46).
* Port budgets: A0's, sdc check passes (r46).
* Latency, range / page hit: 12 / 15 (r46).
* Extra cycles, strided / unit: 0 / 0 (r46).
* AXI at a core reset: the same bench on its RTL, none taken (r46).
* Outline: the version's layout and pins, 26,482 um2 (r46). Utilization is the version's, 60.0% placed, missed, listed in ``signoff/pending``.
* SLVT share: 0%, the version's cells (r46).
* Static IR drop: 0.49% VDD, 0.40% VSS at the workload, 2.49% and 2.04% at the peak (r46). With ``CTRL[0]`` set, 0.46% VDD and 0.39% VSS at the workload (r46, section 11.3).
* Power: at most 55 mW: 43.2 mW with ``CTRL[0]`` clear, 52.4 mW with it set (r46).
* Spare cells: the version's, three of them used, at least 9 left in every 25 um square (r46).
* Size, synthesized cells from the sign-off record: 59,160 synthesized, the version's 71,032 routed and 1,970 hold buffers (r46).
* Scan: the version's chains (r46), not shifted on the stepping's netlist.
* Routing, DRC, LVS: M2 to M7 (r46), DRC and LVS clean (r47).
* Mutants, coverage: 27 of 30, control 20 of 20, lines 99.58%, branches 99.20% (r47).
* Reset from X: none unknown, RTL and netlist (r47).
* Views: pass, equal to the version's within 0.33 ps but for three spare connections (r46).
* A1 respin: 0 of 19 layers below V1 differ from the version's, A1 nets at least 400.4 ps, changed nets at least 456.8 ps (r46).

13.8 The register-file version, ``vtu_rf``
------------------------------------------

* Setup: 1.111 ns: +47.4 ps in func, +475.6 ps of reset recovery in shift, TT and FF met (r46).
* Hold: +6.3 ps at FF, +23.7 ps at SS (r46).
* Clock tree: register pin slew not measured, since the sign-off run had no clock check. Port registers within 16.6 ps of the flops' mean, mean insertion 254.6 ps at SS, 40 macro clock pins at most 41.9 ps of slew at TT (r46).
* Port budgets: A0's, sdc check passes (r46).
* Latency, range / page hit: 12 / 15 (r46).
* Extra cycles, strided / unit: 0 / 0 (r46).
* AXI at a core reset: the same bench on its RTL, none taken (r46).
* Outline: A0's limit, die and pins, abstract pins equal to A0's (r46). Utilization 56.0% at the floorplan, 58.7% placed against 51%, missed, listed in ``signoff/pending``, 60.2% routed (r46).
* SLVT share: 0% (r46).
* Static IR drop: 0.54% VDD, 0.58% VSS at the workload, 2.31% and 1.83% at the peak with every macro clock running (r46).
* Power: at most 55 mW: 43.2 mW, 32.5 mW in the macros, and 137.8 mW at the peak (r46).
* Spare cells: 2,142, 3.06% of 69,892 placed instances, every kind in every 25 um square (r46).
* Size, synthesized cells from the sign-off record: 60,324 synthesized, 72,327 routed, 1,954 hold buffers of 144.6 um2 (r46).
* Scan: 863 or 864 flops, AXI 86, 13,906 flops, every chain shifts (r46). The longest chain, 864 flops against 820, is missed and listed in ``signoff/pending``.
* Routing, DRC, LVS: M2 to M7 (r46), DRC and LVS clean (r47).
* Mutants, coverage: 27 of 30, control 20 of 20, lines 99.58%, branches 99.20% (r47).
* Reset from X: none unknown, RTL and netlist (r47).
* Views: pass, abstract pins and obstructions equal to A0's (r46). About 4,300 tables a corner differ from the low-power version's by more than 3 ps, up to 439 ps, from its own placement and buffering (r46).
* A1 respin: A1 nets at least 241.4 ps on the routed layout, no respin made (r46).

14. Known weaknesses
====================

None of these fails a check. Each is listed with the run that showed it;
the repository's front page gives each in one line. The misses that
``signoff/pending`` lists (utilization, scan-chain length and the views'
``seg_ready`` setup arc) are given in the front page's status, not here.

* Three mutants of the main draw survive, and none of the control draw
  (r46). With ``~taken`` stuck at 1 in the CSR request (``u_csr.start``),
  the core domain repeats an access for at most three more ``clk`` edges
  before the response is offered: a repeated write stores the same value,
  a repeated ``STATUS`` read samples a later edge still between the read's
  address transfer and its data, and a repeated flush changes nothing that
  the interface specification rules out. With ``c_valid & ~advance`` stuck
  at 1 in the segment former's packet register (``packet_next``), a packet
  waits one more cycle after a cycle in which the last stage took nothing,
  which happens only while ``seg_ready`` is low or a report waits; the
  specification gives cycle counts only with ``seg_ready`` held at 1. The
  inverted constant bit of the sequencer's step table lies in the entry
  for 3-byte elements (eew 0, nf 2), whose two-page count an operation of
  at most 768 bytes never uses, and the one-page count reaches the page
  detector through its low eight bits only.
* A0's testbench cannot reach the dormant device-memory trim logic, so its
  mutants there are proved equivalent in A0. A1's testbench covers it.
* A0's clock tree is tall, 325.7 ps of mean insertion at SS, with the SRAM
  clock pins 45 ps later on average. In A0 and A1 the even bank's way-1 tag
  macro hangs on a tree parent 58.7 um away, with 48.7 ps of slew at TT
  (r46). The grade's relay buffers cut the longest hang to 49.4 um.
* The grade's SRAM clock pins spread over 74.2 ps at SS (r46; design
  review record, X1), and its setup at SS is the smallest of the levels,
  +18.1 ps (r46).
* The derivative's hold at FF, +4.5 ps, the smallest of the levels, rests
  on the repair's two margins alone, and the chip's flat timing can read
  hold inside the block worse than the block alone, by an amount that no
  run has measured (section 9.5). Its queue macros' clock pins have 114 to
  152 ps of slew at TT, and eight page-TLB macros' 62 to 87 ps, above the
  60 ps that sign-off's clock check holds the register clock pins to; that
  check does not judge macro pins (r46, ``make DERIVATIVE=compact
  clock-report``).
* The low-power version's saving rests on the kit's macro models, which
  charge clock energy at every edge (section 10.1).
* With ``CTRL[0]`` set, the low-power A1 stepping draws 52.4 mW at the
  workload, measured on its layout with a workload run that sets the bit
  (r46). The limit of 55 mW is set with the bit clear. Its static drop
  with the bit set, 0.46% on VDD and 0.39% on VSS, is sign-off's on that
  run (section 11.3).
* The register-file version's models differ from the low-power version's
  by more than 3 ps in about 4,300 tables a corner, up to 439 ps
  (section 12.4).
* The register-file version's peak with every macro clock running is well
  above A0's, since each register file has two clock pins, and its drop at
  the peak rests on the project's own solver scaled by sign-off's ratio at
  the workload (section 12.3).
* The grade's placement, as release 1.1's, holds no spare sets placed
  beside the A1 nets, only the grid's own sets, so a respin of the grade
  would take the nearest grid sets; none has been made. The derivative and
  the register-file version have no A1 stepping either.

15. Pictures
============

The pictures in ``doc/`` are generated from the final DEF of a level's
build, and each is drawn again by the command below. Run r46 drew them all
from builds whose final DEF, netlist and GDS the release checksums hold; its
floorplan pictures are pixel for pixel those of run r45.
The layout pictures are drawn at 0.3 um a pixel with the macros and the
wiring on M1 and M2 alone, which shows where the standard cells stand; the
upper layers cover the whole core at that scale. The floorplan pictures
are drawn at 0.36 um a pixel, so that they can be set side by side, with
the macros, the standard-cell rows, the pins by interface and the span of
each macro's read-data pins.
The layout pictures read the level's final DEF, so the level's build must
stand first (``make gds``, with its ``GRADE`` or ``DERIVATIVE``); the
floorplan target brings the build up to date itself.

=============================  =======================================================================
Picture                        Command
=============================  =======================================================================
``layout.png``                 ``make picture DEF=build/vtu/final/vtu.def PICTURE_FILE=doc/layout.png``
``layout_1ghz.png``            ``make picture DEF=build/vtu_1ghz/final/vtu.def PICTURE_FILE=doc/layout_1ghz.png``
``layout_rf.png``              ``make picture DEF=build/vtu_rf/final/vtu.def PICTURE_FILE=doc/layout_rf.png``
``floorplan.png``              ``make floorplan-picture``
``floorplan_compact.png``      ``make DERIVATIVE=compact floorplan-picture``
``floorplan_rf.png``           ``make DERIVATIVE=rf floorplan-picture``
=============================  =======================================================================
