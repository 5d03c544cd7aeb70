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
specification. The figures are those of the layouts of run r49 unless
another run is named.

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
``ptw_`` and ``axi_`` ports), and their spread is what the port budgets of
section 3 see. The table below gives A0's figures in mode ``func``, from
``make clock-report`` (r49).

======  ===========  ======  ========  ========  ========  ========  ==============
Corner  Clock        Flops   Min ps    Mean ps   Max ps    Skew ps   Port spread ps
======  ===========  ======  ========  ========  ========  ========  ==============
SS      ``clk``      13,810  310.0     327.0     353.4     43.4      40.2
SS      ``axi_clk``  98      318.8     320.2     322.0     3.2       3.1
TT      ``clk``      13,810  213.8     226.2     244.2     30.4      26.2
TT      ``axi_clk``  98      221.9     223.9     226.3     4.4       4.4
FF      ``clk``      13,810  158.1     169.1     182.1     23.9      18.5
FF      ``axi_clk``  98      166.3     168.8     171.3     5.0       5.0
======  ===========  ======  ========  ========  ========  ========  ==============

The 20 SRAM macros are clocked by ``clk`` and are not counted above. Their
24 clock pins are reached later than the flops, 54.5 ps on average at SS,
as the table below gives (r49). The delay, slew and tree parent of each
macro pin are listed by ``make clock-report``.

======  ========  ========  ========
Corner  Min ps    Mean ps   Max ps
======  ========  ========  ========
SS      350.2     381.5     429.1
TT      241.5     262.3     291.8
FF      179.7     195.0     214.3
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
40% of the period each way. ``scan_in[16]`` is timed against ``clk`` and
``scan_out[16]`` against ``axi_clk`` (section 5).

Pin positions are given by the LEF view and are not repeated here. Every
level places the pins of release 1.0's A0 pin table in the table's order
along each edge. Each pin is put on the track nearest its table position
scaled by the ratio of the edges, and at least 0.096 um from the pin before
it, so a chip top that routes one level's pins in order routes every
level's in the same order. The LEF's origin is the lower-left corner of the
die, and A0's die is 264.384 um by 107.19 um. Each signal pin is one
rectangle on the die edge, on M4 at the west and east edges and on M5 at
the north and south edges, and its place along the edge is the centre of
that rectangle. VDD and VSS are M8 straps across the whole width. Each
interface keeps to its own stretch of its edge, as the table below gives.

=====  ================================================  =====================
Edge   Ports                                             Stretch of the edge
=====  ================================================  =====================
West   ``desc_``, ``trim_``                              30 to 70% of height
East   ``seg_``                                          30 to 70% of height
North  ``ptw_``                                          50 to 65% of width
South  ``scan_``                                         20 to 46% of width
South  ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``    50 to 53% of width
South  ``axi_``                                          54 to 80% of width
=====  ================================================  =====================

The abstract obstructs every layer from M1 to M8 over the whole block, so the
chip routes over the block on M9 only. A1 has the same abstract as A0.

4. Power
========

The block's supply pins are its M8 straps, 10 for VDD and 10 for VSS, which
run the whole width of the block. Power is that of mode ``func`` at SS
(0.63 V) with the activity of the testbench's workload run. It includes a
fixed 1.5 mW for each 128x64 macro and 0.8 mW for each 32x46 macro on top of
the macros' own Liberty power. Static IR drop is computed with this power
and with each rail fed without loss along its M8 straps. The budget is the
specification's 3% of 0.63 V per rail, so the chip grid above M8 may add
what the block leaves of it. The table below gives the figures of A0's
sign-off run, from ``make supply-report`` on it (r49). A1's are the same to
0.01 mW and 0.01 mV.

======  ========  =========  ============  =========  ========  ================
Rail    Power     Current    IR drop       IR drop    Budget    Chip grid may add
======  ========  =========  ============  =========  ========  ================
VDD     98.7 mW   156.7 mA   12.53 mV      1.99%      18.9 mV   6.37 mV
VSS     98.7 mW   156.7 mA   14.00 mV      2.22%      18.9 mV   4.90 mV
======  ========  =========  ============  =========  ========  ================

The whole current enters on VDD and leaves on VSS. The macros draw 87.9 mW of
the total and the standard cells 10.8 mW. The worst point of VDD is at the
west queue macro of the south row, near (18.2, 9.6) um, and that of VSS at
the west queue macro of the north row, near (18.2, 97.1) um. The chip grid
must hold every point of the block's M8 straps within the allowance of its
rail at the block's full current.

5. Test
=======

Scan has 17 chains, which in A0 hold 816 or 817 flops, 13,884 in all.
``scan_in[15:0]`` and ``scan_out[15:0]`` are the 16 chains of the core
domain. Chain 16 (``scan_in[16]``, ``scan_out[16]``) holds 731 core flops
and then the 86 flops of the AXI domain, so it enters on ``clk`` and leaves
on ``axi_clk``. The one crossing in that chain is timed as any other shift
path, because the two clocks come from one source. The chain has no lockup
latch there: at FF in shift its hold is +68.8 ps in A0, with ``axi_clk``
reaching the first AXI flop 21.9 ps after ``clk`` reaches the last core flop
(r49), so in shift ``axi_clk`` may lag ``clk`` at the block's ports by at most
that much. ASAP7's scan flop has
only an inverted output, so a chain inverts at every stage, and the last
column tells whether ``scan_out`` carries the complement of the bit shifted
in. The table below gives the chains of A0's final netlist, from ``make
check-scan`` (r49). The order of each chain is in the netlist.

=======================================  ====================  =====  =======
Chains                                   Clock                 Flops  Inverts
=======================================  ====================  =====  =======
0, 2, 5, 9, 12                           ``clk``               816    no
1, 3, 4, 6, 7, 8, 10, 11, 13, 14, 15     ``clk``               817    yes
16                                       ``clk``, ``axi_clk``  817    yes
=======================================  ====================  =====  =======

A shift runs in mode ``shift``, as follows.

1. Hold ``rst_n`` and ``axi_rst_n`` high. The flops of the reset
   synchronizers are in no chain, and they release their domains within the
   first 8 clock cycles.
2. Set ``scan_en`` to 1 and run both clocks at 10 ns, edge aligned.
3. Change ``scan_in`` and sample ``scan_out`` at the falling edge. A load
   takes 817 cycles, the length of the longest chain, and the shorter chains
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

A1 uses the three spare cells of A0's layout that the table below names,
as does the ``use`` column of the A1 spare-cell map (r49). The A0 map names
none. At least 5 spares remain in every 25 um square.

====================  ============  ==========================================
Spare                 Type          Use in A1
====================  ============  ==========================================
``spare_196_nand2``   NAND2x1       Force miss, range lookup port 0
``spare_193_ao22``    AO22x1        Force miss, range lookup port 1
``spare_153_inv``     INVx1         Device-memory trim enable, D input
====================  ============  ==========================================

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
which moves them by 310 to 430 ps at SS in A0 (section 2.1). The setup and
hold arcs of the model hold the block's OCV derates (early 0.95, late 1.05),
but its clock-to-output arcs are nominal. The chip must derate the block's
cell delays as it derates its own, and by at least the block's figures.
Without a derate A0's clock-to-output times are 22 to 36 ps optimistic at
SS, the latest and the earliest alike (r49). Each reset port has a recovery
arc to its clock. The 500 ps budget that the block's own constraints give
the resets is not in the model, and because both resets may be released at
any time, the chip may leave these arcs untimed.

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
side (r49).

A difference is optimistic where the model asks less of the chip than the
block needs: a smaller setup or hold arc, an earlier latest output or a later
earliest output. The table below gives the largest differences in ps at
all three corners, on the views of A0 and A1 at the check's point (20 ps,
5 fF, r49), and on the r13 views over a sweep of input transitions from 0
to 160 ps and output loads from 1 to 40 fF.

===============  ==================  ===================  =================  ==================
Arc              Optimistic, 20 ps   Pessimistic, 20 ps   Optimistic, sweep  Pessimistic, sweep
===============  ==================  ===================  =================  ==================
Setup            0.7                 0.0                  2.4                0.1
Hold             0.0                 5.7                  0.0                8.8
Latest output    0.5                 1.0                  0.8                1.2
Earliest output  0.0                 0.9                  0.0                1.0
===============  ==================  ===================  =================  ==================

Optimism is held to 3 ps. That is above the largest of the sweep, and below
the 8 ps hold uncertainty of the block's constraints, so an error that passes
is smaller than the margin that the uncertainty keeps. Pessimism costs the
chip only port budget. It is held to 15 ps, 1.7 times the largest of the
sweep and 1.4% of the core period. Every arc of the three corners of A0's
and A1's views is within both tolerances, and ``make check-views`` passes on
both (r49). The largest optimism is 0.67 ps, on the setup arc of
``ptw_resp_ppn[3]`` at FF.

Between the steppings, every table of the A1 model must lie within 3 ps of
A0's at every sample point of either. The two differ only where the respin
changed metal on or beside the path of a port. The largest change is
0.78 ps, on the early clock-to-output table of ``scan_out[1]`` at SS
(0.56 ps at TT, 0.45 ps at FF). The clock-to-output tables of
``ptw_req_vpn[1]`` change by up to 0.24 ps, and every other table agrees
within 0.13 ps. A1's views pass the comparison with A0's (``make
check-views-a1``, r49).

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
check-views-grade``, r49). The port budgets of section 3 apply unchanged in
ps, and in mode ``shift`` both clocks still run at 10 ns. Everything else in
these notes holds for the grade but for the figures below. The grade is
synthesized without full adders (section 8.4), and its cells, their places,
the clock tree and the scan order are its own, so it needs its own test
patterns and its own timing model in the chip.

8.1 What differs from A0
------------------------

The table below lists the differences. No A0 database, netlist or
parasitics file serves the grade.

=====================  ==============================  ==============================
Item                   A0 and A1                       1 GHz grade
=====================  ==============================  ==============================
``clk``, ``axi_clk``   900 and 450 MHz                 1000 and 500 MHz
Thresholds             RVT and LVT                     RVT, LVT and SLVT (8.6% of
                                                       instances routed, r49)
Full adders            1,002                           none
Clock tree buffers     RVT                             SLVT
SRAM clock buffers     one buffer beside each pin      relay buffers at most about
                                                       40 um apart where the parent
                                                       is further
Hold repair, routed    1 ps beyond the uncertainty     6 ps beyond the uncertainty
Pins, outline          A0's                            A0's
=====================  ==============================  ==============================

8.2 Insertion delay and skew
----------------------------

The table below gives the grade's clock figures as section 2.1 defines
them, from ``make GRADE=1ghz clock-report`` (r49).

======  ===========  ======  ========  ========  ========  ========  ==============
Corner  Clock        Flops   Min ps    Mean ps   Max ps    Skew ps   Port spread ps
======  ===========  ======  ========  ========  ========  ========  ==============
SS      ``clk``      13,810  221.3     230.7     255.5     34.1      29.1
SS      ``axi_clk``  98      236.8     238.2     239.3     2.5       1.5
TT      ``clk``      13,810  162.7     171.6     189.3     26.5      22.5
TT      ``axi_clk``  98      171.5     172.6     174.0     2.5       2.1
FF      ``clk``      13,810  129.9     139.5     153.2     23.3      19.0
FF      ``axi_clk``  98      134.6     135.5     137.2     2.6       2.6
======  ===========  ======  ========  ========  ========  ========  ==============

The SRAM clock pins arrive later than the flops, as the table below gives
(r49). Their slew is at most 38.3 ps at TT, and no pin's buffer stands more
than 39.8 um from its tree parent.

======  ========  ========  ========
Corner  Min ps    Mean ps   Max ps
======  ========  ========  ========
SS      247.6     272.3     336.9
TT      186.0     202.6     248.7
FF      151.5     164.5     200.1
======  ========  ========  ========

The chip tree balances the grade at its own mean, about 96 ps (SS) below
A0's. A chip that takes either block in one slot must balance each at its
own figure.

8.3 Power and IR drop
---------------------

Power is computed as in section 4, with the workload run at 1 GHz. The
table below gives the figures of the grade's sign-off run, from ``make
GRADE=1ghz supply-report`` on it (r49).

======  ========  =========  ============  =========  ========  ================
Rail    Power     Current    IR drop       IR drop    Budget    Chip grid may add
======  ========  =========  ============  =========  ========  ================
VDD     107.6 mW  170.8 mA   13.66 mV      2.17%      18.9 mV   5.24 mV
VSS     107.6 mW  170.8 mA   15.32 mV      2.43%      18.9 mV   3.58 mV
======  ========  =========  ============  =========  ========  ================

The macros draw 94.4 mW and the standard cells 13.3 mW, of which 0.85 mW is
leakage at SS (``make GRADE=1ghz power-origin``, r49). The worst points of
both rails are at the same west queue macros as in A0. The chip grid's
allowance is 1.14 mV smaller than for A0 on VDD and 1.32 mV smaller on VSS.

8.4 Timing model
----------------

The grade's Liberty models are read back as section 7 describes, at the
same tolerances, and every arc of the three corners is within them (r49).
The setup arc of ``trim_ready`` at FF is within 0.02 ps of the netlist's.
The hold arc of ``trim_ready`` lies 13.25 ps above the netlist's at SS
(9.43 ps at TT, 7.25 ps at FF), on the safe side and within the 15 ps of
section 7.3.

The cell library gives a full adder's inverted sum output SN an arc from
its inverted carry output CON, besides those from the inputs, and the
netlist timer follows that arc where the timing-model writer of the layout
flow does not, so a path from carry to sum through one adder is timed
differently in the model and in the netlist (run r25). The grade is
therefore synthesized without full adders, whose sums and carries map to
XOR, XNOR and majority cells, so that no arc from one output to another
lies in the block. A0 and the other levels keep their full adders. None of
A0's port figures changes with the adders' arc disabled (run r25), and their
models are read back within the tolerances.

9. The compact derivative
=========================

The compact derivative is the same RTL, constraints and port budgets as A0
at 900 MHz, in a die of 248.022 um by 100.44 um (24,911.3 um2, 87.9% of
A0's). It needs a slot of its own in the chip: its abstract is smaller, and
its pins stand at other places on the same edges. Everything else in these
notes holds for it but for the figures below. Its views are written and
read back as for A0 (section 7, ``make DERIVATIVE=compact views
check-views``), at the same tolerances, and every arc of its three models
is within them (r49).

9.1 Outline and pins
--------------------

The derivative places release 1.0's A0 pin table on its own edges, as
section 3 describes, so a chip whose top routes A0's pins in order routes
the derivative's in the same order. The table below gives where each
interface lies, in um from the lower-left corner of the die (r49). Layers
are those of A0: M4 on the west and east edges, M5 on the north and south
edges.

=====  ================================================  ===============
Edge   Ports                                             Stretch, um
=====  ================================================  ===============
West   ``desc_``, ``trim_`` (220 pins)                   30.2 to 70.5
East   ``seg_`` (205 pins)                               30.2 to 70.4
North  ``ptw_`` (155 pins)                               124.2 to 161.3
South  ``scan_``, clocks, resets, ``axi_`` (145 pins)    49.6 to 198.6
=====  ================================================  ===============

The abstract obstructs every layer from M1 to M8 over the whole block, as
A0's does, and its supply pins are 9 M8 straps for each of VDD and VSS
across the whole width.

9.2 Insertion delay and skew
----------------------------

The derivative's tree is built of LVT buffers, and its SRAM clock pins
arrive with the flops that launch their data. The table below gives its
clock figures as section 2.1 defines them, from ``make DERIVATIVE=compact
clock-report`` (r49).

======  ===========  ======  ========  ========  ========  ========  ==============
Corner  Clock        Flops   Min ps    Mean ps   Max ps    Skew ps   Port spread ps
======  ===========  ======  ========  ========  ========  ========  ==============
SS      ``clk``      13,802  243.2     255.8     273.5     30.3      27.1
SS      ``axi_clk``  98      249.6     250.3     251.4     1.8       1.8
TT      ``clk``      13,802  175.4     185.5     200.2     24.8      19.9
TT      ``axi_clk``  98      177.4     178.0     178.7     1.4       1.4
FF      ``clk``      13,802  137.2     145.9     158.6     21.4      16.3
FF      ``axi_clk``  98      135.9     136.6     137.5     1.6       1.6
======  ===========  ======  ========  ========  ========  ========  ==============

The SRAM clock pins arrive as the table below gives, 18 ps after the flops
on average at SS (r49). The queue macros' pins have at most 24.5 ps of slew
at TT, and ten of the page-TLB macros' pins have more than 60 ps (section
14).

======  ========  ========  ========
Corner  Min ps    Mean ps   Max ps
======  ========  ========  ========
SS      249.7     273.7     283.4
TT      182.2     201.3     209.2
FF      145.7     160.9     172.0
======  ========  ========  ========

The chip tree balances the derivative at its own mean, about 71 ps (SS)
below A0's.

9.3 Power and IR drop
---------------------

Power is computed as in section 4. The table below gives the figures of
the derivative's sign-off run, from ``make DERIVATIVE=compact
supply-report`` on it (r49).

======  ========  =========  ============  =========  ========  ================
Rail    Power     Current    IR drop       IR drop    Budget    Chip grid may add
======  ========  =========  ============  =========  ========  ================
VDD     98.6 mW   156.6 mA   12.51 mV      1.99%      18.9 mV   6.39 mV
VSS     98.6 mW   156.6 mA   13.19 mV      2.09%      18.9 mV   5.71 mV
======  ========  =========  ============  =========  ========  ================

The macros draw 87.9 mW and the standard cells 10.7 mW. Each rail enters
on 9 M8 straps where A0's have 10, yet the drop of either rail is no larger
than A0's. The worst points are at the west queue macros, (18.2, 9.6) um on
VDD and (18.2, 90.3) um on VSS.

9.4 What differs from A0
------------------------

The table below lists the differences. The cells, their places, the clock
tree and the scan order are the derivative's own, so no A0 database,
netlist or parasitics file serves it, and it needs its own test patterns.
The sizes of both are given in section 13.

=======================  ==============================  ==============================
Item                     A0 and A1                       Compact derivative
=======================  ==============================  ==============================
Die                      264.384 x 107.19 um             248.022 x 100.44 um
Pins                     release 1.0's table, scaled     the same table, scaled
Clock tree buffers       RVT                             LVT
SRAM clock buffers       on the nearest leaf parent      on the net where the pin
                                                         arrives closest to its flops
Hold repair              after the tree, after global    after the tree and on the
                         routing, on the routed wires    routed wires
=======================  ==============================  ==============================

9.5 Hold at the chip
--------------------

The derivative repairs hold after the tree with 5 ps of margin and on the
extracted wires with 1 ps, as A0 does, but leaves out the pass after global
routing. Its hold slack at FF is given in section 13.5. The chip's flat
timing can read hold inside a block worse than the block alone, by an
amount that no run of this project has measured, so, as for A0, the chip
must time the derivative flat, or from its views with an allowance of its
own, and repair any miss at the top.

10. The low-power version
=========================

The low-power version has A0's function cycle for cycle, A0's constraints,
port budgets, die, pins and abstract, so it takes A0's slot in the chip with
no change at the top. Its abstract was compared with A0's and found the same
in size, in each of its 727 pins and in its obstructions (``make
DERIVATIVE=lp check-views-grade ... VIEWS_LABEL=LP``, r49). Each SRAM clock
pin is behind a clock gate of its own that opens only in the cycles in which
its port is enabled. Everything else in these notes holds for it but for the
figures below. Its views are written and read back as for A0 (section 7,
``make DERIVATIVE=lp views check-views``), at the same tolerances, and every
arc of its three models is within them (r49).

10.1 Power and IR drop
----------------------

Power is computed as in section 4. At the workload the figures are those
of the version's sign-off run. At the peak every macro is enabled in every
cycle, so every gate is open: ``make DERIVATIVE=lp peak-supply`` sets every
SRAM clock pin and the gate in front of it to the clock's activity and every
SRAM enable high, keeps the workload's activity elsewhere, and solves each
rail fed along its M8 straps. It takes the layers' resistances from the
database, so its drops are scaled by sign-off's over its own at the
workload (VDD 2.43 over 3.59 mV, VSS 2.74 over 3.15 mV). Where A0's
sign-off drop at the same macro power is larger, the table gives A0's. That
is the case on both rails, where the version's own estimates are 12.50 mV
on VDD and 13.98 mV on VSS. The table below gives the figures of run r49.

==========  ======  =========  ==========  ==========  =========  =========  =================
Case        Rail    Power      Current     IR drop     IR drop    Budget     Chip grid may add
==========  ======  =========  ==========  ==========  =========  =========  =================
Workload    VDD     43.1 mW    68.4 mA     2.43 mV     0.39%      18.9 mV    16.47 mV
Workload    VSS     43.1 mW    68.4 mA     2.74 mV     0.43%      18.9 mV    16.16 mV
Peak        VDD     98.8 mW    156.9 mA    12.53 mV    1.99%      18.9 mV    6.37 mV
Peak        VSS     98.8 mW    156.9 mA    14.00 mV    2.22%      18.9 mV    4.90 mV
==========  ======  =========  ==========  ==========  =========  =========  =================

The chip grid must carry the peak, not the workload figure. At the peak the
version draws what A0 draws, so the allowance above M8 is A0's (section 4).
The standard cells draw 10.6 mW at the workload, against A0's 10.8 mW. The
worst points of the workload are at the west queue macros, as in A0.

The gain is counted with the kit's macro models, which charge 1.345 pJ at
each clock edge of each macro clock pin whatever the enable (2.42 mW a pin
at 900 MHz). Of the 55.6 mW that the version saves against A0, 55.4 mW is
that clock-pin energy on edges at which the port is not enabled (``make
power-origin`` on both runs, r49). A memory whose model draws its clock
energy only when enabled would show neither that energy in A0 nor that gain
in the version: with such models A0 and the version would differ by well
under 1 mW.

A1's force-miss bit makes every range lookup miss. On the version's A1
stepping it was measured at 52.4 mW at the workload (run r46). Section 11
gives the version's respin.

10.2 Insertion delay and skew
-----------------------------

The version's tree is the compact derivative's, of LVT buffers. The table
below gives its clock figures as section 2.1 defines them, from ``make
DERIVATIVE=lp clock-report`` (r49).

======  ===========  ======  ========  ========  ========  ========  ==============
Corner  Clock        Flops   Min ps    Mean ps   Max ps    Skew ps   Port spread ps
======  ===========  ======  ========  ========  ========  ========  ==============
SS      ``clk``      13,810  257.1     267.0     289.7     32.7      24.4
SS      ``axi_clk``  98      262.0     262.6     263.2     1.1       1.1
TT      ``clk``      13,810  182.9     192.1     212.9     29.9      21.5
TT      ``axi_clk``  98      186.1     186.5     186.9     0.8       0.8
FF      ``clk``      13,810  141.2     149.9     169.5     28.2      21.1
FF      ``axi_clk``  98      142.6     143.2     143.8     1.2       1.2
======  ===========  ======  ========  ========  ========  ========  ==============

The SRAM clock pins arrive as the table below gives, 6.1 ps after the flops
on average at SS (r49). Their slew is at most 49.5 ps at TT.

======  ========  ========  ========
Corner  Min ps    Mean ps   Max ps
======  ========  ========  ========
SS      252.6     273.1     297.2
TT      178.1     195.3     212.8
FF      136.3     151.7     166.1
======  ========  ========  ========

The chip tree balances the version at its own mean, about 60 ps (SS)
below A0's.

10.3 What differs from A0
-------------------------

The table below lists the differences. The RTL differs in five files, and
the cells, their places, the clock tree and the scan order are the version's
own, so no A0 database, netlist or parasitics file serves it, and it needs
its own test patterns. The sizes of both are given in section 13. Scan shift
is as in A0: ``scan_en`` opens every SRAM clock gate.

=======================  ==============================  ==============================
Item                     A0 and A1                       Low-power version
=======================  ==============================  ==============================
SRAM clocks              free running                    one clock gate for each pin,
                                                         enabled by its port's enable
Clock tree buffers       RVT                             LVT
SRAM clock buffers       on the nearest leaf parent      on the net where the pin
                                                         arrives closest to its flops,
                                                         in front of the gate
=======================  ==============================  ==============================

10.4 Hold at the chip
---------------------

The version repairs hold as A0 does, after the tree, after global routing
and on the extracted wires, with A0's margins. Its hold slack at FF is
given in section 13.6. As for A0, the chip must time it flat, or from its
views with the allowance of section 7.3, and repair any miss at the top.

11. The A1 stepping of the low-power version
============================================

The low-power version ships in two steppings, as A0 and A1 do. Its A1
stepping (``vtu_lp_a1``) adds A1's two functions of section 6 to the
version's released layout by spare cells and metal alone, so its ports,
registers and test differ from the version's as A1's differ from A0's
(section 6). Its die, pins, abstract, clock tree, SRAM clock gates, scan
chains and every cell are the version's. Its views are written and read back
as for A0 (section 7), and against the version's as A1's against A0's
(section 7.4).

11.1 What differs
-----------------

The change takes three spares of the version's layout, each the free spare
of its type nearest to the cell that it drives, as the ``use`` column of
the stepping's spare-cell map names them (r49). As in A1 on A0, port 0 takes
a NAND2 and port 1 an AO22. At least 5 spares remain in every 25 um square.

====================  ============  ======================================  ============
Spare                 Type          Use                                     Distance
====================  ============  ======================================  ============
``spare_158_nand2``   NAND2x1       Force miss, range lookup port 0         2.3 um
``spare_124_ao22``    AO22x1        Force miss, range lookup port 1         3.2 um
``spare_221_inv``     INVx1         Device-memory trim enable, D input      3.4 um
====================  ============  ======================================  ============

The table below sets the stepping against the version and against A1.
Their setup, hold and power are given in section 13.

=========================  ==============================  ==============================  ==============================
Item                       Low-power version               A1                              Low-power A1
=========================  ==============================  ==============================  ==============================
Functions                  A0's                            A0's, trim at device memory,    A1's
                                                           force miss
Layout                     its own                         A0's, three spares connected    the version's, three spares
                                                                                           connected
Spares used                none                            NAND2, AO22, INV                NAND2, AO22, INV
SRAM clocks                gated                           free running                    gated
=========================  ==============================  ==============================  ==============================

11.2 Changed connections and arcs
---------------------------------

The table below gives each net whose connections change, with its routed
length and its setup slack at SS from the change's own extraction
(``make DERIVATIVE=lp a1-reports``, r49). The other four changed nets are
the two spares' tie nets, the trim enable's old input net and the net that
loses the moved inputs of port 0.

==========================  ============  ============  ===========
Net                         Before, um    After, um     Slack, ps
==========================  ============  ============  ===========
``CTRL[0]`` inverted        11.9          78.7          610.1
Valid of port 0, to NAND2   1.4           22.2          322.4
Valid of port 1, to AO22    30.3          30.1          370.4
``a1_force_miss_valid_0``   new           2.8           322.4
``a1_force_miss_valid_1``   new           4.2           370.4
``a1_device_trim_en``       new           4.4           constant
==========================  ============  ============  ===========

No port arc passes through a changed net. Of the 4,399 tables of each
model, none differs from the version's by more than 0.23 ps (the late
clock-to-output time of ``scan_out[8]`` at SS), which the extraction of
the rerouted neighbourhood gives, so the version's arcs serve for both
steppings at the tolerances of section 7.3.

11.3 Power, IR drop and clock
-----------------------------

With ``CTRL[0]`` clear, power and drop are the version's, as the table
below gives from the stepping's own sign-off run (r49). The peak is the
version's (section 10.1).

==========  ======  =========  ==========  ==========  =========
Case        Rail    Power      Current     IR drop     IR drop
==========  ======  =========  ==========  ==========  =========
Workload    VDD     43.1 mW    68.4 mA     2.43 mV     0.39%
Workload    VSS     43.1 mW    68.4 mA     2.74 mV     0.43%
==========  ======  =========  ==========  ==========  =========

Power by origin equals the version's to 0.01 mW in every row (r49). With
``CTRL[0]`` set, every range lookup misses. Run r46 measured the stepping
at the workload with the bit set, on its own layout of that run, with the
activity of a workload run that sets the bit first. The page TLB is then
enabled in 31.5% of the cycles, against 5.2% with the bit clear, and the
stepping draws 52.4 mW, against 43.2 mW. The limit of 55 mW is set at the
workload with the bit clear, so the figure with the bit set is a property
of the validation mode. The table below gives power by origin for both
runs of r46.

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
clear (VDD 0.850, VSS 0.904). The table below gives the figures of r46.

======================  =========  ==========  ==========  ==========  ==========
Case                    Power      VDD drop    VDD         VSS drop    VSS
======================  =========  ==========  ==========  ==========  ==========
Bit clear, sign-off     43.2 mW    3.07 mV     0.49%       2.54 mV     0.40%
Bit set, sign-off       52.4 mW    2.91 mV     0.46%       2.43 mV     0.39%
Bit set, solver scaled  52.5 mW    2.87 mV     0.46%       2.41 mV     0.38%
======================  =========  ==========  ==========  ==========  ==========

The scaled figure is an estimate. Sign-off's own drop with the bit set
stands, and the two agree within 0.04 mV. The 9.2 mW that the bit adds is
drawn by the page-TLB macros, and the macros' power rises from 32.5 to
42.5 mW, while the registers and the tree draw 0.9 mW less (table above).
The worst drop falls by 0.16 mV on VDD and by 0.11 mV on VSS. On VDD the
worst point is the same clock leaf buffer in both cases, at (73.8, 54.8) um.
On VSS it is the west queue macro of the north row, at (18.2, 93.6) um, with
the bit clear, and a page-TLB macro of the odd bank, at (171.4, 11.5) um,
with the bit set. Within the budget of 18.9 mV, the chip grid may then add
15.99 mV on VDD and 16.47 mV on VSS. The peak with every SRAM clocked
(section 10.1) remains the case that the chip grid must carry.

Clock insertion, skew and slew are the version's (section 10.2) to 0.1 ps,
and hold is the version's, so section 10.4 holds unchanged (r49).

12. The register-file version
=============================

The register-file version (``vtu_rf``) has A0's function cycle for cycle,
A0's constraints, port budgets, die and pins, so it takes A0's slot in the
chip with no change at the top. Its page TLB stands in sixteen two-port
128x64 register files in place of A0's single-port SRAMs, and, as in the
low-power version, every macro clock pin is behind a clock gate of its own.
Its abstract was compared with A0's: the 727 pins are the same in name,
layer and rectangle, and so are the obstructions of all 12 obstructed
layers (``make DERIVATIVE=rf check-views-grade ... VIEWS_LABEL=RF``, r49).
Its views are built by ``make DERIVATIVE=rf views`` under
``build/vtu_rf/views`` and read back as for A0 (section 7, ``check-views``),
and every arc of its three models is within the tolerances (r49).

12.1 What differs
-----------------

The table below sets the version against A0 and the low-power version
(r49). The cells, their places, the clock tree and the scan order are the
version's own, so no database, netlist, parasitics file or timing model of
another level serves it, and it needs its own test patterns. Setup, hold,
power, hold buffers and spares of the three are given in section 13.

=======================  ======================  ======================  ======================
Item                     A0                      Low-power version       Register-file version
=======================  ======================  ======================  ======================
Page-TLB macros          16 single-port SRAMs,   as A0                   16 two-port register
                         16.72 x 21.6 um                                 files, 8.36 x 33.6 um
Macro area               6,187 um2               6,187 um2               4,903 um2
Macro clock pins         24, free running        24, each gated by its   40, each gated by its
                                                 port's enable           port's enable
Tie cells                604                     602                     1,626
A1 stepping              ``vtu_a1``              ``vtu_lp_a1``           none
=======================  ======================  ======================  ======================

Of its 1,626 tie cells, 1,024 hold the register files' write masks high
(section 12.2). The macros' pin columns are 33.6 um long, so the eight pin
channels take 2,419 um2 of the core where the low-power version's take
1,651 um2. The chip must time the version with its own models (section
12.4).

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
behind the block's clock-gate wrapper, enabled by its own port's enable.
``scan_en`` opens every gate during shift, so the macros see every shift
clock as in A0. The queue's four 32x46 register files are gated as in the
low-power version. The clock tree thus reaches 40 gated macro clock pins.
At SS the macro clock pins arrive at 280.0 ps on average, 15.7 ps after the
flops' mean of 264.3 ps, and at TT their slew is at most 41.7 ps. The port
registers lie within 19.4 ps of the flops' mean at SS (``make
DERIVATIVE=rf clock-report``, r49). The gates' enables have at least
161.9 ps of clock-gating setup at SS and 116.9 ps of hold at FF (``make
DERIVATIVE=rf sram-gates``, r49). The chip tree balances the version at its
own mean, as for the low-power version (section 10.2).

12.3 Power and IR drop
----------------------

Power and drop are computed as in section 10.1. At the workload the figures
are those of the version's sign-off run. At the peak, ``make DERIVATIVE=rf
peak-supply`` sets every macro clock pin and the gate in front of it to the
clock's activity, both clocks of every register file included, and its
drops are scaled by sign-off's over its own at the workload (VDD 2.43 over
3.58 mV, VSS 2.72 over 3.14 mV). The table below gives the figures of run
r49.

==========  ======  =========  ==========  ==========  =========  =========  =================
Case        Rail    Power      Current     IR drop     IR drop    Budget     Chip grid may add
==========  ======  =========  ==========  ==========  =========  =========  =================
Workload    VDD     43.2 mW    68.6 mA     2.43 mV     0.39%      18.9 mV    16.47 mV
Workload    VSS     43.2 mW    68.6 mA     2.72 mV     0.43%      18.9 mV    16.18 mV
Peak        VDD     137.8 mW   218.8 mA    12.5 mV     1.99%      18.9 mV    6.4 mV
Peak        VSS     137.8 mW   218.8 mA    13.9 mV     2.21%      18.9 mV    5.0 mV
==========  ======  =========  ==========  ==========  =========  =========  =================

The peak with every macro clock running draws more than A0, 137.8 mW with
126.6 mW in the macros, since each register file has two clock pins and
the kit's models charge 1.345 pJ at each edge of each of them. No
functional cycle clocks both ports of one macro, so the functional peak
lies below this figure. The chip grid must carry the peak. As for the
low-power version, the saving against A0 rests on the kit's macro models,
which charge clock energy at every edge whatever the enable.

The workload power splits by origin as the table below gives (``make
DERIVATIVE=rf power-origin`` and ``make DERIVATIVE=lp power-origin``, r49).

====================  ==================  ==================================
Origin                Low-power, mW       Register-file, mW
====================  ==================  ==================================
Macro clock pins      2.72                2.72 (read 2.34, write 0.38)
Clock tree            3.11                3.16
Registers             5.57                5.60
Total                 43.10               43.22
====================  ==================  ==================================

12.4 Timing models
------------------

The version's three models were compared table by table with the low-power
version's (``make DERIVATIVE=rf views-models-report``, r49). About 4,000
tables of each corner differ by more than 3 ps (4,134 at SS, 4,000 at TT and
3,927 at FF), up to 752 ps on the output transition of ``scan_out[15]`` at
FF. The cause is the version's own placement and buffering: the cells that
drive the ports and take them in stand elsewhere and are sized differently.
The low-power version's models therefore do not serve the version, and the
chip must time it with its own.

12.5 Steppings
--------------

Of the block's levels, A0 and the low-power version have an A1 stepping
(``vtu_a1``, ``vtu_lp_a1``). The 1 GHz grade, the compact derivative and the
register-file version have none. The register-file version carries spares
at about A0's share, the dormant trim logic and the reserved control bits,
and the nets that A1 would change meet the specification's 150 ps of setup
slack on its routed layout (section 13.8). Its spares keep A0's pitch,
since the floorplan check finds a spare of each kind in every 25 um square
of its rows. No respin of it was made, so no change by metal alone has been
checked on its layout.

13. Results by level
====================

This section gives each level's result against each target of the
specification on the layouts of run r49, with the run that measured each
figure. Mutants, coverage, DRC and LVS are those of run r50, the
clean-checkout sign-off of the same build inputs. Figures that sections 2 to 12 give in
full are referred to there. The repository's front page gives A0 and A1
against the targets and one row a level.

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
* Scan: 17 chains, at most 820 flops a chain, every chain shifts.
* Routing, DRC, LVS: signals on M1 to M7 (M2 to M7 by plan), clean.
* Mutants, coverage: 26 of 30, control 14 of 20, 90% of lines and branches.
* Reset from X: no control output unknown after reset.
* Views: read back as integration will.
* A1 respin: layers below V1 unchanged, A1 nets at least 150 ps of setup slack.

13.2 A0, ``vtu``
----------------

* Setup: 1.111 ns: +39.5 ps in func, +213.5 ps of reset recovery in shift, TT and FF met (r49).
* Hold: +8.9 ps at FF, +30.4 ps at SS (r49).
* Clock tree: slew 28.9 ps, port skew 27.8 ps (r49), insertion in section 2.1.
* Port budgets: as stated, sdc check passes (r49).
* Latency, range / page hit: 12 / 15 (r49).
* Extra cycles, strided / unit: 0 / 0, over 124 strided operations or pairs (43 overlapping, 19 of stride 0, 15 negative with split elements) and 70 unit-stride ones (r49).
* AXI at a core reset: none taken, one response for each of 150 accesses in flight (testbench ``core_reset``, r49).
* Outline: at most 28,600 um2: 28,339.3 um2, core 262.224 x 105.03 um, release 1.0's pins scaled (r49). Utilization 54.1% placed, within 52% +- 3, and 55.9% routed (r49).
* SLVT share: 0% (r49).
* Static IR drop: met on both rails, section 4 (r49).
* Power: section 4 (r49).
* Spare cells: 2,010, 2.96% of 67,957 placed instances, every kind in every 25 um square (r49).
* Size, synthesized cells from the sign-off record: 60,277 synthesized, 71,266 routed standard cells of 11,019.5 um2, 2,606 hold buffers of 197.8 um2 (r49).
* Scan: 816 or 817 flops a chain, within 820, every chain shifts (section 5, r49).
* Routing, DRC, LVS: M2 to M7 (r49), DRC and LVS clean (r50).
* Mutants, coverage: 27 of 30, control 20 of 20, lines 99.58%, branches 99.20% (r50).
* Reset from X: none unknown, RTL and netlist (r49).
* Views: pass, every arc within the tolerances (section 7.3, r49).
* A1 respin: A1 nets at least 594.0 ps of setup slack at SS on the routed layout, at the pins where the force-miss gate goes (``make a1-slack``, r49).

13.3 A1, ``vtu_a1``
-------------------

* Setup: 1.111 ns: +40.5 ps in func, +213.5 ps of reset recovery in shift, TT and FF met (r49).
* Hold: +8.9 ps at FF, +30.4 ps at SS (r49).
* Clock tree: A0's tree, its clock report equal to A0's to 0.1 ps (r49).
* Port budgets: the same, sdc check passes (r49).
* Latency, range / page hit: 12 / 15 (r49).
* Extra cycles, strided / unit: 0 / 0 (r49).
* AXI at a core reset: the same bench on A1's RTL, none taken (r49).
* Outline: A0's limit and layout, 28,339.3 um2 (r49).
* SLVT share: 0%, A0's cells (r49).
* Static IR drop: A0's, section 4 (r49).
* Power: A0's, section 4 (r49).
* Spare cells: A0's, three of them used (section 6, r49).
* Size, synthesized cells from the sign-off record: 60,314 synthesized, A0's routed cells and hold buffers (r49).
* Scan: A0's chains (r49), not shifted on A1's netlist.
* Routing, DRC, LVS: M2 to M7 (r49), DRC and LVS clean (r50).
* Mutants, coverage: 27 of 30, control 20 of 20, lines 99.58%, branches 99.20% (r50).
* Reset from X: none unknown, RTL and netlist (r49).
* Views: pass, and pass the comparison with A0's (section 7.3, r49).
* A1 respin: 0 of 19 layers below V1 differ, changed nets at least 503.9 ps of setup slack at SS on the respin's own extraction (``make a1-reports``, r49).

13.4 The 1 GHz grade, ``vtu_1ghz``
----------------------------------

* Setup: 1.000 ns: +15.9 ps in func, +416.3 ps of reset recovery in shift, TT and FF met (r49).
* Hold: +8.4 ps at FF, +26.1 ps at SS (r49).
* Clock tree: slew 33.0 ps, port skew 25.5 ps (r49), insertion and SRAM clock pins in section 8.2.
* Port budgets: the same in ps, sdc check passes (r49).
* Latency, range / page hit: 12 / 15 (r49).
* Extra cycles, strided / unit: 0 / 0 (r49).
* AXI at a core reset: the same RTL and bench, none taken (r49).
* Outline: A0's limit, die and pins, abstract equal to A0's (r49). Utilization 54.2% placed, within 52% +- 3, and 55.7% routed (r49).
* SLVT share: 9.1% placed, 8.6% routed (r49).
* Static IR drop: met on both rails, section 8.3 (r49).
* Power: section 8.3 (r49).
* Spare cells: 2,010, 2.96% of 67,802 placed instances, every kind in every 25 um square (r49).
* Size, synthesized cells from the sign-off record: 60,010 synthesized without full adders, 70,703 routed standard cells of 10,980.8 um2, 1,943 hold buffers of 145.9 um2 (r49).
* Scan: 816 or 817 flops a chain, within 820, chain 16 as A0's, 13,884 flops, every chain shifts (r49).
* Routing, DRC, LVS: M2 to M7 (r49), DRC and LVS clean (r50).
* Mutants, coverage: 27 of 30, control 20 of 20, lines 99.58%, branches 99.20% (r50).
* Reset from X: none unknown, RTL and netlist (r49).
* Views: pass, abstract equal to A0's (section 8.4, r49).
* A1 respin: A1 nets at least 550.9 ps on the routed layout (r49), no respin made.

13.5 The compact derivative, ``vtu_compact``
--------------------------------------------

* Setup: 1.111 ns: +34.7 ps in func, +368.3 ps of reset recovery in shift, TT and FF met (r49).
* Hold: +7.4 ps at FF, +28.1 ps at SS (r49).
* Clock tree: slew 31.1 ps, port skew 21.7 ps (r49), insertion and macro clock pins in section 9.2.
* Port budgets: A0's, sdc check passes (r49).
* Latency, range / page hit: 12 / 15 (r49).
* Extra cycles, strided / unit: 0 / 0 (r49).
* AXI at a core reset: the same RTL and bench, none taken (r49).
* Outline: at most 25,170 um2: 24,911.3 um2, pins in section 9.1 (r49). Utilization 65.3% placed, within 63% +- 3, and 66.7% routed (r49).
* SLVT share: 0% (r49).
* Static IR drop: met on both rails, section 9.3 (r49).
* Power: section 9.3 (r49).
* Spare cells: 1,962, 2.87% of 68,254 placed instances, every kind in every 25 um square (r49).
* Size, synthesized cells from the sign-off record: 60,277 synthesized, 70,418 routed standard cells of 10,894.9 um2, 1,574 hold buffers of 104.0 um2 (r49).
* Scan: 816 or 817 flops a chain, within 820, chain 16 with 731 core and 86 AXI flops, 13,876 flops, every chain shifts (r49).
* Routing, DRC, LVS: M2 to M7 (r49), DRC and LVS clean (r50).
* Mutants, coverage: 27 of 30, control 20 of 20, lines 99.58%, branches 99.20% (r50).
* Reset from X: none unknown, RTL and netlist (r49).
* Views: pass, every model arc within the tolerances (r49).
* A1 respin: A1 nets at least 546.7 ps on the routed layout (r49), no respin made.

13.6 The low-power version, ``vtu_lp``
--------------------------------------

* Setup: 1.111 ns: +29.6 ps in func, +460.7 ps of reset recovery in shift, TT and FF met (r49).
* Hold: +6.6 ps at FF, +25.6 ps at SS (r49).
* Clock tree: slew 32.1 ps, port skew 23.4 ps (r49), insertion and SRAM clock pins in section 10.2.
* Port budgets: A0's, sdc check passes (r49).
* Latency, range / page hit: 12 / 15 (r49).
* Extra cycles, strided / unit: 0 / 0 (r49).
* AXI at a core reset: the same bench on its RTL, none taken (r49).
* Outline: A0's limit, die and pins, abstract equal to A0's (r49). Utilization 54.3% placed, within 53% +- 3, and 55.4% routed (r49).
* SLVT share: 0% (r49).
* Static IR drop: met on both rails at the workload and at the peak with every SRAM clocked, section 10.1 (r49).
* Power: at most 55 mW: 43.1 mW, section 10.1 (r49).
* Spare cells: 2,010, 2.94% of 68,285 placed instances, every kind in every 25 um square (r49).
* Size, synthesized cells from the sign-off record: 60,284 synthesized, 70,283 routed standard cells of 10,922.6 um2, 1,355 hold buffers of 103.2 um2 (r49).
* Scan: 816 or 817 flops a chain, within 820, chain 16 with 731 core and 86 AXI flops, 13,884 flops, every chain shifts (r49).
* Routing, DRC, LVS: M2 to M7 (r49), DRC and LVS clean (r50).
* Mutants, coverage: 27 of 30, control 20 of 20, lines 99.58%, branches 99.20% (r50).
* Reset from X: none unknown, RTL and netlist (r49).
* Views: pass, every model arc within the tolerances (r49).
* A1 respin: A1 nets at least 383.4 ps on the routed layout (r49), respun as ``vtu_lp_a1``.

13.7 The low-power A1 stepping, ``vtu_lp_a1``
---------------------------------------------

* Setup: 1.111 ns: +29.6 ps in func, +460.7 ps of reset recovery in shift, TT and FF met (r49).
* Hold: +6.6 ps at FF, +25.6 ps at SS (r49).
* Clock tree: the version's tree and SRAM clock gates, its clock report equal to the version's to 0.1 ps, sign-off's clock check passes (r49).
* Port budgets: A0's, sdc check passes (r49).
* Latency, range / page hit: 12 / 15 (r49).
* Extra cycles, strided / unit: 0 / 0 (r49).
* AXI at a core reset: the same bench on its RTL, none taken (r49).
* Outline: the version's layout and pins, 28,339.3 um2, and its utilization (r49).
* SLVT share: 0%, the version's cells (r49).
* Static IR drop: the version's, section 11.3 (r49). With ``CTRL[0]`` set, 0.46% VDD and 0.39% VSS at the workload (r46, section 11.3).
* Power: at most 55 mW: 43.1 mW with ``CTRL[0]`` clear (r49), 52.4 mW with it set (r46).
* Spare cells: the version's, three of them used (section 11.1, r49).
* Size, synthesized cells from the sign-off record: 59,160 synthesized, the version's routed cells and hold buffers (r49).
* Scan: the version's chains, every chain shifts on the stepping's netlist (r49).
* Routing, DRC, LVS: M2 to M7 (r49), DRC and LVS clean (r50).
* Mutants, coverage: 27 of 30, control 20 of 20, lines 99.58%, branches 99.20% (r50).
* Reset from X: none unknown, RTL and netlist (r49).
* Views: pass, equal to the version's but for three spare connections (section 11.2, r49).
* A1 respin: 0 of 19 layers below V1 differ from the version's, changed nets at least 322.4 ps (section 11.2, r49).

13.8 The register-file version, ``vtu_rf``
------------------------------------------

* Setup: 1.111 ns: +44.4 ps in func, +475.3 ps of reset recovery in shift, TT and FF met (r49).
* Hold: +9.8 ps at FF, +32.9 ps at SS (r49).
* Clock tree: slew 33.7 ps, port skew 20.8 ps (r49), insertion and macro clock pins in section 12.2.
* Port budgets: A0's, sdc check passes (r49).
* Latency, range / page hit: 12 / 15 (r49).
* Extra cycles, strided / unit: 0 / 0 (r49).
* AXI at a core reset: the same bench on its RTL, none taken (r49).
* Outline: A0's limit, die and pins, abstract pins equal to A0's (r49). Utilization 53.1% placed, within 51% +- 3, and 54.3% routed (r49).
* SLVT share: 0% (r49).
* Static IR drop: met on both rails at the workload and at the peak with every macro clock running, section 12.3 (r49).
* Power: at most 55 mW: 43.2 mW, section 12.3 (r49).
* Spare cells: 1,980, 2.87% of 69,000 placed instances, every kind in every 25 um square (r49).
* Size, synthesized cells from the sign-off record: 60,324 synthesized, 71,545 routed standard cells of 10,970.4 um2, 1,920 hold buffers of 139.5 um2 (r49).
* Scan: 816 or 817 flops a chain, within 820, chain 16 with 731 core and 86 AXI flops, 13,879 flops, every chain shifts (r49).
* Routing, DRC, LVS: M2 to M7 (r49), DRC and LVS clean (r50).
* Mutants, coverage: 27 of 30, control 20 of 20, lines 99.58%, branches 99.20% (r50).
* Reset from X: none unknown, RTL and netlist (r49).
* Views: pass, abstract pins and obstructions equal to A0's (r49). Its models differ from the low-power version's (section 12.4).
* A1 respin: A1 nets at least 457.9 ps on the routed layout (r49), no respin made.

14. Known weaknesses
====================

None of these fails a check. Each is listed with the run that showed it,
and the repository's front page gives each in one line. Section 13 gives
every level against each target.

* Three mutants of the main draw survive, and none of the control draw
  (r50). With ``~taken`` stuck at 1 in the CSR request (``u_csr.start``),
  the core domain repeats an access for at most three more ``clk`` edges
  before the response is offered: a repeated write stores the same value,
  a repeated ``STATUS`` read samples a later edge still between the read's
  address transfer and its data, and a repeated flush changes nothing that
  the interface specification rules out. With ``c_valid & ~advance`` stuck
  at 1 in the segment former's packet register (``packet_next``), a packet
  waits one more cycle after a cycle in which the last stage took nothing,
  which happens only while ``seg_ready`` is low or a report waits. The
  specification gives cycle counts only with ``seg_ready`` held at 1. The
  inverted constant bit of the sequencer's step table lies in the entry
  for 3-byte elements (eew 0, nf 2), whose two-page count an operation of
  at most 768 bytes never uses, and the one-page count reaches the page
  detector through its low eight bits only.
* A0's testbench cannot reach the dormant device-memory trim logic, so its
  mutants there are proved equivalent in A0. A1's testbench covers it.
* A0's clock tree is tall, and its SRAM clock pins arrive well after the
  flops (section 2.1). In A0 and A1 the even bank's way-0 tag macro hangs
  on a tree parent 73.0 um away, with 48.6 ps of slew at TT (r49). The
  grade's relay buffers keep every hang within 40 um (section 8.2).
* The grade's SRAM clock pins spread over 89.3 ps at SS (section 8.2, and the
  design review record, X1), and its setup at SS is the smallest of the
  levels (section 13.4). Of the levels at 900 MHz the low-power version
  and its A1 stepping have the smallest setup at SS (sections 13.6 and
  13.7, r49).
* Ten of the derivative's page-TLB macro clock pins have 72 to 148 ps of
  slew at TT, above the 60 ps that sign-off's clock check holds the
  register clock pins to. That check does not judge macro pins (r49,
  ``make DERIVATIVE=compact clock-report``).
* The timing models of the grade (section 8.4) and of the low-power
  version, by 9.9 ps, put the hold arc of ``trim_ready`` above the
  netlist's at SS, close to the 15 ps that section 7.3 allows for
  pessimism (r49). The chip loses that much of the port's hold budget when
  it times the block from its views.
* Chain 16 crosses from ``clk`` to ``axi_clk`` with no lockup latch, so its
  shift hold there, +68.8 ps at FF (r49), bounds the skew that the chip may
  allow between the two clock ports in shift (section 5).
* The low-power version's saving rests on the kit's macro models, which
  charge clock energy at every edge (section 10.1).
* With ``CTRL[0]`` set, the low-power A1 stepping draws 52.4 mW at the
  workload, measured on its layout of run r46 with a workload run that sets
  the bit (r46). The limit of 55 mW is set with the bit clear. Its static
  drop with the bit set, 0.46% on VDD and 0.39% on VSS, is sign-off's on
  that run (section 11.3).
* The register-file version's models differ from the low-power version's
  by more than 3 ps in about 4,000 tables a corner, up to 752 ps
  (section 12.4).
* The register-file version's peak with every macro clock running is well
  above A0's, since each register file has two clock pins, and its drop at
  the peak rests on the project's own solver scaled by sign-off's ratio at
  the workload (section 12.3).
* The grade's placement holds no spare sets placed beside the A1 nets,
  only the grid's own sets, so a respin of the grade would take the
  nearest grid sets. None has been made. The derivative and the
  register-file version have no A1 stepping either.

15. Pictures
============

The pictures in ``doc/`` are generated from the final DEF of a level's
build, and each is drawn again by the command below. The layout pictures
are drawn at 0.3 um a pixel with the macros and the wiring on M1 and M2
alone, which shows where the standard cells stand. The upper layers cover
the whole core at that scale. The floorplan pictures are drawn at 0.36 um a
pixel, so that they can be set side by side, with the macros, the
standard-cell rows, the pins by interface and the span of each macro's
read-data pins. The layout pictures read the level's final DEF, so the
level's build must stand first (``make gds``, with its ``GRADE`` or
``DERIVATIVE``). The floorplan target brings the build up to date itself.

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
