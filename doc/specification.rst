..
   ---------------------------------------------------------------------------
   specification.rst    Architecture, floorplan and clocking of the block
   ---------------------------------------------------------------------------

=========================================
Quillwort-VTU design specification
=========================================

The Quillwort-VTU translates decoded vector memory operations into physical
segments for the load-store unit of one core. It is one flat block, ``vtu``,
in the ASAP7 kit, with its core clock at 900 MHz (1.111 ns) and its AXI4-Lite
clock at 450 MHz (2.222 ns). It holds 20 SRAM macros and about 50,000
standard-cell instances, spare cells included. What is seen at the ports and
registers is given in the Quillwort-VTU interface specification; this
document gives the design behind it.

The same database is released twice. A0 is the base stepping. A1 is a
metal-only respin of A0 that carries two functional changes through spare
cells, with every layer below V1 unchanged. A speed grade of the same RTL,
outline and pins is closed at 1 GHz, as section 8 describes, and a compact
derivative of the same RTL at 900 MHz in a die 12% smaller, as section 9
describes. A low-power version of A0's function, outline and pins gates
the SRAM clocks, as section 10 describes, and a register-file version of it
puts the page TLB on two-port register files, as section 11 describes.

1. Names
========

The names below are fixed, because the sign-off limits and the integration
notes use them.

==============================  ==========================================
Item                            Name
==============================  ==========================================
Top module, sign-off level      ``vtu``
Respin sign-off level           ``vtu_a1``
Core clock and reset            ``clk``, ``rst_n``
AXI4-Lite clock and reset       ``axi_clk``, ``axi_rst_n``
Timing modes                    ``func``, ``shift``
Lane count parameter            ``LANES``
==============================  ==========================================

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

Both clocks come from one source and are edge aligned, so every path between
them is timed as a synchronous path and the crossing needs no synchronizer.
They are declared as related clocks at sign-off. The AXI4-Lite slave runs on
``axi_clk``. Every register that the datapath reads in each cycle, the
range-TLB entries included, lives in the core domain. An access from the AXI
side reaches the core domain through a four-phase request and acknowledge
handshake, so that neither side counts one transfer twice at the 2:1 ratio.

2.2 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer in that domain. Further flops
after the synchronizer (two in the AXI domain, four in the core domain) give
``rst``, which asserts and releases at clock edges. A separate chain on the
same reset gives ``rst_now``, which asserts at once and releases at the edge
that releases ``rst``. It forces the domain's ready and valid port outputs
low after their registers, so no transfer completes at the first edge of
reset, and it drives nothing else. ``rst`` is the synchronous reset of every other
register, is ORed into every clock-gate enable so that a stage held by a
stall still resets, and is the only reset of the registers of the
cross-domain handshake. A reset of one domain therefore reaches the running
other domain only through registers clocked in its own domain, at a timed
edge. Every register but the flops of the reset wrappers (twelve in the core
domain's, eight in each of the other two) can be a scan flop (ASAP7 has no
scan flop with an asynchronous reset).

While the core domain is in reset, ``desc_ready`` is low and the AXI slave
accepts no access. The AXI readies are registers with no asynchronous force,
because the master samples them at an ``axi_clk`` edge and a force that falls
between edges could be seen or not. The AXI domain has its own copy of the
core reset instead, a third wrapper on ``rst_n`` clocked by ``axi_clk``. The
first flop after its synchronizer rises at the first ``axi_clk`` edge after
``rst_n`` falls and clears the ready registers at the second edge. The core
domain's ``rst`` passes four flops after its synchronizer instead of two, so
the core registers reset only after the fourth ``clk`` edge, which is never
before the second ``axi_clk`` edge. No AXI access is therefore taken while the
core registers are in reset. At the third ``axi_clk`` edge the copy's ``rst``
ends any access still unanswered, with an SLVERR response, once no
acknowledge can come. The ready registers rise again only once the copy has
released, which is after the core domain's own release. While the AXI domain
is in reset, the core domain keeps translating with its last configuration.

2.3 Modes
---------

Two timing modes are signed off. Mode ``func`` runs ``clk`` at 1.111 ns and
``axi_clk`` at 2.222 ns with ``scan_en`` at 0. Mode ``shift`` runs both clocks
at 10 ns with ``scan_en`` at 1. The clock gates are ICG cells behind one
wrapper, with their test enable on ``scan_en``.

3. Units and pipeline
=====================

3.1 Units
---------

The units below are one module each, except where a count is given. SRAMs,
clock gates and reset synchronizers sit behind wrappers.

==========================  ================================================  ===========================
Unit                        Function                                          Storage
==========================  ================================================  ===========================
Descriptor queue            Input register, 32-entry queue, head and tail     4 x fakeregfile_32x46
Sequencer                   Operation setup, group base, unit-stride walk     Flops
Lane (``LANES`` copies)     Element address, start and end page               Flops
Page detector               New-page flags, sub-groups, boundary pages,       Flops
                            pieces
Range TLB                   16 entries of base, limit, offset (64 KB),        Flops
                            permissions, device bit; two lookup ports
Translation path            Short and long path, page-TLB lookups, stalls,    Flops
                            packet register
Page TLB (two banks)        Even and odd VPN banks, 4 ways of 128 sets each   16 x fakeram7_128x64
Walker interface            Miss request, response match, fill, flush epoch   Flops
Segment former              Permissions, trim, runs, spill                    Flops
Output stage                Two segment slots, trim and fault report          Flops
AXI4-Lite slave and CSRs    Configuration, range entries, flush, status       Flops
==========================  ================================================  ===========================

3.2 Pipeline
------------

The table below gives the register stage loaded at each rising edge, counted
from edge 0, at which the descriptor is accepted. The first segment of an
operation is transferred at edge 12 when its first page hits the range TLB,
and at edge 15 when it hits the page TLB, with the queue empty and
``seg_ready`` high.

======  ==========================================  ==========================================
Edge    Range-TLB hit (short path)                  Page-TLB hit (long path)
======  ==========================================  ==========================================
0       Input register                              Input register
1       Queue write                                 Queue write
2       Queue read                                  Queue read
3       Operation register                          Operation register
4       Stride multiples, first group base          Same
5       Lane addresses, start and end pages         Same
6       New-page flags, boundary pages selected     Same
7       Range lookup, hit registered                Range lookup, miss registered
8       Translated page (packet register)           SRAM address sampled
9       Checks and trim                             Tag compare, way select at the bank
10      Segments formed                             Returned to the datapath
11      Output register                             Translated page (packet register)
12      First segment transferred                   Checks and trim
13                                                  Segments formed
14                                                  Output register
15                                                  First segment transferred
======  ==========================================  ==========================================

3.3 Groups and sub-groups
-------------------------

A strided operation is walked in groups of ``LANES`` elements that start at
``vstart``. Lane ``k`` computes the address of element ``e + k`` and the pages
of its first and last byte. Each lane's two pages are taken in walk order, the
lower first, or the higher first for a negative stride. A page is new for an
element when the element touches it and the element before does not, which
takes four page compares with the lane before. The page detector cuts a group
into sub-groups of at most two new pages each, never splitting one element's
pages, so a group that touches at most two new pages takes one cycle, and
any other group one cycle a sub-group. Each sub-group's new pages go to the
two lookup ports.

A sub-group becomes a packet of runs, each run the elements of the sub-group
that touch one page, clipped at its edges. Elements move monotonically
through memory, so the elements that touch a page are consecutive. In a
regular operation two elements share at most one page, so the runs follow one
another in walk order: a run on the page held from the sub-group before, and
one run for each new page, at most three. In an overlapping operation
(``|stride|`` below the element size, stride 0 included) a group spans at
most ``LANES * 63 + 64`` bytes with the element before it (757 at 11 lanes),
so it touches at most two pages.
The first page in walk order is always held, except at the operation's first
element, and the runs are one on each page, overlapping in their elements. A
run ends at the last lane that touches its page, which the lane page
compares give without a further compare.

A unit-stride operation is walked by pages instead of lanes, two pages a
cycle. The element index at each page boundary comes from a reciprocal
multiply for the first boundary and from a table of elements per page and
remainder, by element size, for the next ones, so no divider is needed. An
element that crosses from the last page of one step into the next travels
whole in the next step's sub-group, so that both its pieces are checked
together.

3.4 Short and long path
-----------------------

The registered range hit decides, in the next cycle, how the operation goes
on. Pieces of elements before the first element of the first missing page
leave on the short path. That element and the rest of the operation take the
long path, on which range hits pass three delay stages and misses read the
page TLB, so that both reach the packet register three cycles after a short
path item would. The sub-group that holds the first miss is cut in two at that
element. An operation that reaches the range lookup while any item is on the
long path takes the long path from its start, so segments stay in order
without holding the front end. The long path costs three cycles of latency
and no throughput.

A page-TLB miss holds the long path at that item, and everything behind it,
until the walker answers. When the first page of the item at the head is
translated, by a page-TLB hit or a returned walk, and only its second page
waits for the walker, the item is cut at the first element of its second
page, in the same way that the range path cuts a sub-group at its first
missing page. The part before the cut goes to the packet register at once,
and the rest stays at the head until the walk returns. Everything behind the
head still waits. The cut is taken only for an item that entered the long
path whole, not for either half of an item split because its two missing
pages fall in one bank, nor for the part of a sub-group that the range path
has already cut. An operation whose first element hits the page TLB
therefore sends its first segment at edge 15 even when a later page of its
first sub-group is walked.

The walker's response is used directly as the item's translation and filled
into the page TLB. A fill takes the lowest-numbered way of its set whose
valid bit is clear. When all four ways are valid, it takes the way named by
the set's two-bit replacement pointer. Every fill sets the pointer of its set
to the way after the one that it filled, so a full set is replaced in the
order in which it was filled. Every set can thus hold four pages, and a
stream of consecutive pages fills all four ways of each set. The way is
chosen and registered one cycle before the fill, from the fill's VPN, which
is held from the walk request to the fill. A flush during the walk drops the
response, so the registered choice is always current. A lookup that had read
the macros before the fill is read again. Two missing pages of one parity in
one sub-group take two cycles. One walk is outstanding at a time.

3.5 Segment former
------------------

The segment former takes one packet a cycle: the runs of a sub-group, at
most three for a regular operation and two for an overlapping one, with the
translations of its new pages. It checks the permissions of each new page,
finds the first faulting piece and sets the trim point there, and cuts every
later piece. A run on one page stays open across sub-groups while no output
slot is free, and leaves in any cycle with a free slot, so the first segment
of an operation always leaves in its first output cycle. The two runs of an
overlapping packet are never joined to an open run, because the two slots
take them in the same cycle. Page ends add at most two runs a cycle. The end of an
operation can make a third, which waits in a one-entry spill register and
leaves in the next cycle, ahead of the next operation's runs, so at most one
run ever waits and the spill never holds the sequencer.

Fault-only-first trimming cuts the operation at the trim point, which is an
element index. In A0 the trim point is the first element of the first
faulting piece, when that element is past ``vstart``. Every run is cut at the
trim point, recomputing its last element, lane mask and byte range, exactly as
the last run is cut at ``vl``. A run cut back to its first element ends at
that element's last byte on the page, found from the element's offset, since
the element can be split there. A fault at the first element, or in an
operation without fault-only-first, raises an exception with its element, VA
and cause. A piece of the trimmed element on an earlier page waits with the
long path, so it is never sent before the fault is known. When the cut leaves
no run to carry the last flag, an empty segment does.

4. Memories
===========

The macros are organized as shown below.

============================  ==========================  =========  ===============================================
Macros                        Use                         Words      Contents
============================  ==========================  =========  ===============================================
4 x fakeregfile_32x46         Descriptor queue            32         Descriptor bits 0 to 147 across the four words
8 x fakeram7_128x64, north    Page TLB, even VPN bank     128 sets   Tag per way: VPN[35:8], ASID, global.
                                                                     Data per way: PPN, R, W, X, U, device
8 x fakeram7_128x64, south    Page TLB, odd VPN bank      128 sets   As the even bank
============================  ==========================  =========  ===============================================

A set is indexed by VPN[7:1], and VPN[0] selects the bank. Valid bits are
1,024 flops, so a full flush takes one cycle. A flush by ASID walks the 128
sets of both banks together. Each set has a two-bit replacement pointer, so
the pointers take 256 flops a bank, and they reset to way 0. Replacement
fills an invalid way first, and otherwise follows the set's pointer (section
3.4). The macros have only typical timing views, so every figure that rests
on them is an estimate, and sign-off derates them by 10%.

5. Floorplan and power
======================

5.1 Outline
-----------

The die is a rectangle near 2.5:1, long west to east. Utilization is taken
as the standard-cell area, spares included, over the core area less the
macros and their pin channels. The channels count as blocked because they
carry the macros' pin escapes and hold buffers. The core area follows as

.. math::

   A_{core} = A_{cells} / 0.52 + A_{macros} + A_{channels}

With the pre-synthesis estimate of 6,000 um2 of standard cells, 6,190 um2 of
macros and about 1,730 um2 of channels, the core is about 221 um by 88 um.

The floorplan computes the outline from the synthesized netlist of this
release by the same formula. Every plain flop is counted as its scan twin,
the spares are counted at their share, and each pair of macros adds an 8 um
channel of its own height. A0's terms are given below (run r49).

==============================  ==========
Term                            Area, um2
==============================  ==========
Standard cells (60,277)         8,983.4
Scan-flop growth                988.3
Spares (1,932)                  253.5
Logic                           10,225.2
Logic / 0.52                    19,663.8
Macros (20)                     6,187.0
Pin channels (10)               1,651.2
Core                            27,502.1
==============================  ==========

The row and site grid rounds the core up to 262.224 um by 105.03 um (389
rows of 4,856 sites). With a 1.08 um margin on each side the die is
264.384 um by 107.19 um, 28,339.3 um2, within the specification's
28,600 um2. A1, the grade and the low-power and register-file versions take
A0's outline, so that each drops into A0's place in the tile. The compact
derivative has an outline of its own (section 9.2).

The floorplan check holds the placed design of each level to its starting
utilization within 3 points. The figures of each level are given below
(run r49). The A1 steppings keep the placement of the level that they are
made on.

===============  ==========  ==============  ======
Level            Starting    At floorplan    Placed
===============  ==========  ==============  ======
``vtu``          52%         51.9%           54.1%
``vtu_1ghz``     52%         51.9%           54.2%
``vtu_compact``  63%         62.6%           65.3%
``vtu_lp``       53%         51.9%           54.3%
``vtu_rf``       51%         50.7%           53.1%
===============  ==========  ==============  ======

5.2 Placement
-------------

The page TLB lines the north and south edges, the even bank north and the odd
bank south, each bank as four pairs of a tag and a data macro. The macros
keep their M4 pins vertical (orientations R0 and MY only), and a pair faces
across an 8 um pin channel. The two queue macros of each row sit at its west
end, next to the descriptor input, and face across a channel of the same
width. The macro places in A0's outline are given below (run r49).

==============================  =================  ================  ============
Macros                          x, um              y, um             Orientation
==============================  =================  ================  ============
Queue, north pair               1.08 to 21.24      89.28 to 106.08   MY, R0
Queue, south pair               1.08 to 21.24      1.10 to 17.90     MY, R0
Even bank, four pairs, north    57.78 to 226.71    84.48 to 106.08   MY, R0
Odd bank, four pairs, south     57.78 to 226.71    1.10 to 22.70     MY, R0
==============================  =================  ================  ============

The page-TLB pairs stand 42.5 um apart, and the page TLB leaves about
36.5 um of each row free on either side of it. The band between the
page-TLB rows is 61.78 um high. The tag compare and way select of each bank
sit beside its channels, and the bank's hit data is registered there before
it returns to the datapath. Logic between the rows runs west to east in the order of
section 3: queue and sequencer, lanes and page detector, range TLB in the
middle, then segment former and output stage. The walker pins are on the
north edge above the miss logic, and the AXI pins on the south edge below
the CSRs. The macros block M1 to M4, so signals cross them on M5 to M7.

The pins follow release 1.0's pin table, which the floorplan reads. Each
edge keeps the table's pins in the table's order. Each pin stands at its
table position scaled by the ratio of the level's edge to that of release
1.0's die (255.42 um by 103.68 um), on the nearest free track, and never
closer to the pin before it than 0.096 um. The pin placer is left out, so a
new netlist leaves the pins in place, and every level in A0's outline has
the same pins as A0. The span of each edge's pins in A0's outline,
measured along the edge from the die's south-west corner, is given below
(run r49).

======  ====================================  =====  =====  =================
Edge    Pins                                  Count  Layer  Span, um
======  ====================================  =====  =====  =================
West    ``desc_``, ``trim_``                  220    M4     32.17 to 74.94
East    ``seg_``                              205    M4     32.17 to 74.94
North   ``ptw_``                              155    M5     132.40 to 171.80
South   ``axi_``, ``scan_``, clocks, resets   145    M5     52.86 to 211.45
======  ====================================  =====  =====  =================

.. figure:: floorplan.png

   A0's floorplan, drawn from its final layout (``make floorplan-picture``,
   run r49): the macro rows, the standard-cell rows, the pins by interface
   and the span of each macro's read-data pins.

5.3 Power grid
--------------

Signals are routed on M2 to M7, with no signal wire on M1, so that every
connection can be changed from V1 upwards in the respin. The grid has M1 and
M2 rails, M5 and M6 straps with a macro grid over the SRAMs' M4 supply pins,
and M7 and M8 straps. The block's supply pins are its M8 straps. Static IR
drop stays within the specification's 3% on each of VDD and VSS at the SS
corner (0.63 V), where a fixed macro power draws the most current. Each
128x64 macro draws 1.5 mW and each 32x46 macro 0.8 mW of fixed power on top
of the power of its timing model. At the chip
level the block's share of the drop adds to that of the grid above it.

6. Timing budget
================

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
on cells and nets and 30 ps setup and 8 ps hold uncertainty. The paths below
are the known risks, each with its plan.

======================================  ======================================================
Path                                    Plan
======================================  ======================================================
Boundary VPN to range hit register      The VPN register of each port is duplicated so that
                                        each copy drives eight entries. 32-bit magnitude
                                        compares of VA[47:16] against base and limit, then a
                                        16-way OR into the hit and one-hot entry registers
Range hit to steering                   The hit register drives only the steering of the next
                                        cycle and clock-gate enables
SRAM read to tag compare and way        Registered at the bank, beside the macros, before the
select                                  return wire
Lane add and page compare               One 48-bit add per lane, page-offset carry for the end
                                        page, 36-bit compare with the neighbour lane
Ports                                   Every port is registered at the edge it sits on
======================================  ======================================================

At most 25% of instances are SLVT. Placed timing at SS, with scan flops,
clock gates, OCV and uncertainty, must be within 5% of the period before
routing starts.

7. Test, spares and respin provisions
=====================================

7.1 Scan
--------

Scan has 17 chains of at most 820 flops each, stitched by location after
global placement and reordered along the clock leaves once the tree is
built. The core-domain flops are cut into strips from west to east.
Chains 0 to 15 hold core flops only. Chain 16 holds the strip nearest the
AXI domain's flops first and then all 86 of them, so it crosses once, from
``clk`` to ``axi_clk``. The two clocks come from one source, and both modes
time that crossing as a path between two synchronous clocks. ``scan_in[16]``
is therefore a core-clock port and ``scan_out[16]`` an AXI-clock port. The
spare flops sit in the chains, and the flops of the reset wrappers are not
in any chain. The scan ports stand in the RTL, with outputs tied low, and
are rewired in the layout.

The chains of each level are given below (run r49). The A1 steppings keep
the chains of the level that they are made on.

===============  ==========  ===========  ==========  ==================
Level            Scan flops  Core domain  Per chain   Chain 16
===============  ==========  ===========  ==========  ==================
``vtu``          13,884      13,798       816 or 817  731 core, 86 AXI
``vtu_1ghz``     13,884      13,798       816 or 817  731 core, 86 AXI
``vtu_compact``  13,876      13,790       816 or 817  731 core, 86 AXI
``vtu_lp``       13,884      13,798       816 or 817  731 core, 86 AXI
``vtu_rf``       13,879      13,793       816 or 817  731 core, 86 AXI
===============  ==========  ===========  ==========  ==================

7.2 Spare cells
---------------

Spare cells are at least 2% of instances, all of drive x1 or more
(SDFHx1, NAND2x1, NOR2x1, INVx1, AO22x1 and BUFx2). Every 25 um square of
standard-cell area holds at least one spare flop, NAND2, NOR2, inverter, mux
(AO22x1, since the library has no 2:1 mux cell) and buffer, and a cluster of
each sits beside the segment former's trim logic and beside each range lookup
port. The spare flops hang on existing clock leaves and sit in the scan
chains. Spare inputs are tied through V1 and M2, never on M1.

7.3 Respin A1
-------------

A1 carries two changes, and A0 carries what they use, so that each change
takes at most four spare gates on a net with slack.

* Device-memory trim. In a fault-only-first operation, A1 also sets the trim
  point, without an exception, at the first element past ``vstart`` whose page
  is device memory: at the first element of a device-memory piece that starts
  past ``vstart``, or at ``vstart + 1`` when the piece starts at ``vstart`` and
  also holds element ``vstart + 1``. A piece that holds only element
  ``vstart`` gives no trim. The general trim cut of section 3.5 does the rest.
  A0 holds this trim logic whole, behind an enable register
  (``u_seg_former.u_check.device_trim_en``) that loads 0, so A0 never trims
  at device memory. A1 moves the register's D input from its tie to a spare
  inverter whose input is tied low, so the register loads 1 from the first
  clock edge of reset on.
* Force miss. The control register has reserved read-write bits in A0. A1
  makes ``CTRL[0]`` a force-miss bit, which gates the lookup-valid term of
  each port's hit register. The compare inputs are untouched. The plan's
  gating point, the input of the lookup-valid register, also stops the
  lookup that sends a page to the page TLB, so no miss would reach it.

The A1 layout carries both changes: force miss in one spare gate for each
port, and the trim enable in one spare inverter.

Each net that A1 changes keeps at least 150 ps of setup slack at SS in A0,
because a spare gate 18 um away costs about 80 ps. Timing analysis does not
know the value of the trim enable register, so the paths that it starts are
timed and repaired in A0 like any other. Its moved D input carries a
constant and has no timing path.

8. The 1 GHz speed grade
========================

The speed grade is the same RTL, outline and pins as A0, closed with
``clk`` at 1.000 ns and ``axi_clk`` at 2.000 ns. Every other limit is A0's, port budgets in ps included. It builds beside A0
and A1 in a folder of its own (``make GRADE=1ghz``), and its settings are a
named variant in the flow's stage files that leaves A0's results unchanged.

8.1 Where A0 stands at 1 GHz
----------------------------

The released A0 layout, timed at 1.000 ns at SS in mode ``func`` with the
full derates and uncertainty (run r17), misses by 50.6 ps in sign-off's own
timing: 429 register endpoints and 8 output ports fail. Classed by path
group on the layout's own extraction (``make path-groups``):

====================  =====  ==========  ===========================================================
Group                 Ends   Worst (ps)  Worst path
====================  =====  ==========  ===========================================================
Range TLB             221    -68.3       CSR base byte to a port's offset register: the 32-bit
                                         bound compare, a ripple of OA331 cells, then the offset mux
Ports                 32     -65.0       Walker request VPN register to ``ptw_req_vpn``: the register
                                         sits 61 um from its pin, behind four hold buffers
Segment former        43     -61.9       Run head to the output stage's lane field
Other                 109    -53.2       Queue input register to a queue macro's write data (an add
                                         for the write pointer), sequencer offsets
Lane adders           104    -43.1       Sequencer lane base to a lane's end page
Page detector         18     -30.6       Lane VA to the operation-end flag
Page-TLB              1      -17.3       Range hit to the bank's lookup register
Page-TLB macro reads  0      --          The read data is registered beside the macros
AXI                   0      --          Half-rate clock
====================  =====  ==========  ===========================================================

The clock takes a large share. Register clock pins arrive at a mean of
353.8 ps at SS (late, derated), through five buffer levels of about 65 ps
each. The worst range-TLB path launches at 362.2 ps and captures at
308.3 ps (early, derated), 53.9 ps apart, and reconvergence gives back
11.0 ps. Of the 42.9 ps that remain, about 22 ps are the derates on the
branches that launch and capture do not share and about 21 ps are skew
between the two leaves. Both shrink with the insertion delay. The 24 SRAM clock pins arrive 42.0 ps after the flops on
average. That delay helps the queue's write paths, which capture at the
macro, and costs no read path, since none fails. The even bank's way-0 tag
macro hangs 101.5 um from the tree buffer that feeds its own buffer.

8.2 Thresholds
--------------

Flops, ties, taps and fill stay RVT. Synthesis maps the logic to RVT, LVT
and SLVT at the 1.000 ns target, and layout repair may use all three. The
clock tree is built of SLVT buffers (BUFx4, x8 and x12), which cut the
insertion delay and so the derated share of the unshared branches. SLVT
must stay under the specification's 25% of instances. The floorplan check
counts it at placement and fails above 25%, and each run record gives the
routed count. The routed layout of run r49 has 6,084 SLVT cells of 70,703
standard cells, taps, fill and decaps left out (8.6%), so about 11,600
more may still be swapped before tape-out. A swap changes the implant
layers, so it serves the grade's own ECO stage but never a metal-only
respin.

Synthesis does not use the full adder (FAx1). Its arc from the inverted
carry output to the sum output is followed by the netlist timer and
dropped by the layout tool's timing-model writer, which left release
1.1's FF model 4.19 ps optimistic on a port path (runs r25 and r38).
Without it the adders map to XOR, XNOR and majority cells, for 907 more
cells and 0.95% more synthesized area.

8.3 Clock tree
--------------

The clock enters at the middle of the south edge. The tree is built from
the placement, its wires estimated on M5 where they run, and its leaves are
clustered within 25 um, as in A0. With SLVT buffers the flops' mean
insertion delay at SS falls from 328 ps in A0 to 230.7 ps, nominal
(run r49). The SRAM clock pins leave the tree builder, as in A0, and each
macro row gets a branch of its own after the tree stands. Each SRAM clock
pin has a buffer beside it, fed from the nearest leaf parent of the same
gated clock. Where that parent lies more than 40 um away, relay buffers
are placed between them at most 40 um apart before legalization, and the
longest hang after it is 39.8 um, against 101.5 um in A0. With the relays
the SRAMs arrive 41.6 ps after the flops on average at SS, about as late
as in A0. That helps the write paths into the macros (+125.0 ps) and costs
the read paths out of them, whose worst, a queue read into the sequencer,
has +19.3 ps. The branches are not built to one target arrival, and the
SRAM pins spread over 89.3 ps at SS (run r49).

The grade uses no deliberate skew on its flops. The only designed skew is
that of the SRAM clock pins, which arrive after the flops. It serves the
paths into the macros, the queue's write data and the page TLB's fill and
address, and costs the read paths, which start later by the same amount.

8.4 Placement
-------------

The grade has A0's outline, so the scaled pin table of section 5.2 places
every pin where A0 has it, and the abstract of the grade matches A0's in
every pin.
Repair starts from a netlist synthesized for the 1 GHz target, so that the
bound compares, the run logic and the lane adds are built as faster
structures rather than sized up after placement. Port paths keep the hold
buffers that a minimum delay of 0 at the mean clock arrival needs. The
walker registers are not moved into the pin channel, since the walker's
output paths meet with +76.4 ps at SS (run r49).

8.5 Hold
--------

Hold is repaired at the slow and fast corners together, setup first and
then hold with the delay cells freed, with 5 ps of margin beyond the 8 ps of
uncertainty after the tree and 1 ps after global routing, as in A0. The
last repair, on the extracted routed wires, keeps 6 ps in the grade where A0
keeps 1 ps, as a margin for the chip's flat timing, which can read hold
inside a block worse than the block alone. No run of this project has
measured by how much. The routed layout holds 1,943 hold buffers, 151 of
them from that last repair, and sign-off hold at FF is +8.4 ps (run r49).

8.6 A1 provisions
-----------------

The grade carries A0's spares, the dormant trim logic and the reserved
control bits. A respin of the grade is not part of this release. On the
grade's routed layout the nets that A1 changes keep the 150 ps of section
7.3 at SS (``make GRADE=1ghz a1-slack``, run r49). The pins where the
force-miss gate goes, on the lookup-valid term of each port's hit
register, have at least 550.9 ps of setup slack, and the control bit's net
has 604.8 ps.

9. The compact derivative
=========================

The compact derivative is the same RTL, clocks, constraints and limits as
A0, in a die of at most 25,170 um2, 12% below A0's limit of 28,600 um2. The
die stays a rectangle near 2.5:1, long west to east, with each interface on
A0's edge. It builds beside A0, A1 and the grade in
a folder of its own (``make DERIVATIVE=compact``), and its settings stand in
``flow/compact/``, one file a stage, so that the other builds are unchanged.
It carries A0's A1 provisions, but no respin of it is part of the release.

9.1 Where A0's area goes
------------------------

Run r27 takes the A0 layout apart. Its 10,031.6 um2 of standard cells
(taps, fill and decaps left out) are made up as follows.

==============================  ======  =========  ===================================================
Part                            Cells   Area, um2  Cause
==============================  ======  =========  ===================================================
Synthesized logic, sized        51,688  8,032.7    The RTL. Sizing added 25.6 um2
Scan-flop growth                12,672  923.8      SDFH in place of DFFHQN
Spares                          1,995   236.9      Section 7.2, kept whole
Clock tree                      1,089   179.7      RVT buffers, 328 ps mean insertion at SS
Port buffers                    714     56.0       One at each port
Repair buffers, remapped logic  5,036   408.7      3,892 of them on high-fanout nets in placement
Hold buffers                    2,256   167.5      See below
Ties                            603     26.4       One for each spare input group
==============================  ======  =========  ===================================================

The hold buffers fall into three groups by cause. The 457 on input ports
pay for the derated gap between the mean arrival, at which the minimum
input delay of 0 stands, and the late capture flop (21 ps at FF, 48 ps at
SS). The 591 on SRAM inputs pay for macro clock pins that arrive 35 to
47 ps after the flops that launch their data, on top of the macros' own
hold time of up to 53 ps. The 1,208 on scan and register paths went in on
estimated wires, after the tree and again after global routing, and on
the extracted wires only 54 of their 1,097 ends would miss without them.

9.2 Outline
-----------

Each side of A0's die is scaled by the square root of 0.88 and set on the
row and site grid. The core is then 245.862 um by 98.28 um (364 rows of
4,553 sites) in a die of 248.022 um by 100.44 um, 24,911.3 um2, which is
87.9% of A0's 28,339.3 um2 and within the limit of 25,170 um2. The macros
and their channels take the same 7,838.2 um2 as in A0, so the free core
falls from 19,703.2 um2 to 16,325.1 um2, 17.1% less. The logic at the
floorplan, 10,225.2 um2 of synthesized cells, scan growth and spares, fills
it to 62.6%, and the taps take about 0.7 points more. Placement repair adds
about 430 um2 of repair and port buffers, so 65.3% is placed (run r49).
Routed, the standard cells take 10,894.9 um2 (taps, fill and decaps left
out), 66.7% of the free core, where A0's take 11,019.5 um2 (run r49). The
specification's 52% starting utilization is that of A0's outline. The
derivative's die follows from A0's, so its utilization follows from the
die, and the floorplan check holds the placed design to 63% within 3
points.

.. figure:: floorplan_compact.png

   The derivative's floorplan, drawn from its final layout at the scale of
   A0's floorplan picture (``make DERIVATIVE=compact floorplan-picture``,
   run r49).

9.3 Macros
----------

The macro rows are A0's: the even bank along the north edge and the odd
bank along the south edge, four pairs of a tag and a data macro each, the
queue pair at the west end of each row, and an 8 um pin channel inside
each pair. A row is 189.16 um of macros and channels, so 56.70 um are left
in it, about 28.4 um on each side of the page TLB, and the page-TLB pairs
stand at x = 49.57 um to 218.51 um (run r49). The channel stays at 8 um,
because it carries the 280 pin escapes of a pair of 128x64 macros and their
hold buffers. A narrower channel would save 206 um2
a micron in all and crowd the mouths, which are already the tightest spots
of global routing. The queue macros stay at the west end, next to the
descriptor pins, since the queue is the first stage of the data flow.

9.4 Power grid
--------------

The grid is A0's, with the same straps, pitches and M8 pins. The power is
A0's (the same RTL, clock and workload), 98.7 mW at SS, of which 87.9 mW
are in the macros. The macros and their grid are unchanged, so the drop
that they cause is too. The standard cells draw about 11 mW on 17.1% less
area, so their current density rises by 21%. The horizontal M8 straps
follow the die height. Each rail has 9 of them where A0's has 10, so each
carries up to 11% more current. A0's drop of 2.06% (run r16) then
becomes about 2.1% to 2.3% per rail, against the specification's 3%. What
the block leaves of the 3% goes to the chip grid above M8, as for A0
(integration notes, section 4).

9.5 Pins
--------

The pins keep A0's edges and the pin table's order along each edge, scaled
to the derivative's edges as in section 5.2. The west and east pins lie
between 30.16 um and 70.52 um, within the band between the page-TLB rows
(22.70 um to 77.76 um), the walker pins on the north edge between
124.19 um and 161.34 um, and the south pins between 49.60 um and
198.59 um (run r49).

9.6 Clock tree
--------------

The tree is built of LVT buffers (BUFx4, x8 and x12) where A0 uses RVT.
They have RVT's footprints, so the gain is in the count, since each drives
further, and in the insertion delay, which sets the derated gap that the
port hold checks take between the mean arrival and each flop. Clock wires
are estimated on M5 as in A0, and the leaves are clustered within 25 um.
The expected mean insertion at SS is about 270 ps, against 328 ps in A0.

Each SRAM clock pin keeps a buffer of its own. The buffer is tried on the
net of the nearest leaf parent of its gated clock and on the two nets
above it, and stays on the one where the pin's arrival comes closest to
the mean arrival of the flops of that clock. The climb stops at a clock
gate's output, so that no macro leaves its gated clock, and sign-off's
equivalence check proves every macro clock pin of the final layout equal
to the synthesized netlist's. On a higher net the buffer stands beside
that net's driver and drives the wire to the pin itself, so that the net
gains one pin and not a long wire, and the leaves beside it keep their
arrival. The SRAMs then arrive with their launching flops rather than a
stage after them, so their inputs need hold buffers only where the path
from a flop is shorter than the macros' own hold time of 40 to 53 ps. The
read paths out of the macros gain what the write paths lose, and the write
paths keep at least 68.9 ps at SS (run r49).

9.7 Placement and area recovery
-------------------------------

Logic between the rows runs west to east as in A0, in a band 55.06 um high,
6.72 um lower than A0's. Two known risks concentrate wires. Each port's page
number fans out to all sixteen range entries' bound comparators, through
the two copies of the VPN register of section 6, so the range TLB must
stay in the middle of the band with the port registers beside it. The
page-TLB reads cross the band twice, out to the tag compare beside each
channel and back to the datapath, so the banks' hit registers must stay
at the channel mouths. The placer is timing and routability driven, and
the soft blockages over the channels keep logic out of them. Its target
density is 0.65, the lowest that it takes for this fill, and timing and
routability raise it to about 0.67 as they go (run r49). Global routing is
judged at each trial, and detailed routing starts only with no overflow
that the router cannot absorb.

Recovery removes causes. The 8 ps hold uncertainty, the ports' minimum
delays of 0, the 5 ps margin of the hold repair after the tree, the routed
hold margin of 1 ps and the spares stay as in A0. Hold is repaired after
the tree and then on the extracted wires, both with A0's margins. The
repair after global routing is left out of hold: it pads ends that meet,
since it takes the wires a little worse than they will be, and r27 found
those buffers surplus on the extracted wires. The items and their
expected gains are given below, counted per end against r27.

======================================  ==========================================  ==========================
Item                                    Cause removed                               Expected gain
======================================  ==========================================  ==========================
SRAM clock pins with their flops        Macro clocks 35 to 47 ps late (r27)         The SRAM ends whose path
                                                                                    has 47 ps or more beyond
                                                                                    the macros' hold time,
                                                                                    about 300 of 591 buffers
LVT clock tree                          Insertion delay and its derated gap         About a fifth of the
                                                                                    clock buffers, and of the
                                                                                    457 port hold buffers
Wire estimates from the extraction      Repairs on estimates that differ from       Some of the 347 repair
rules, from the tree on                 the extracted wires                         buffers of the tree step
Hold repaired on extracted wires        Padding of ends that meet, after global     Most of the 1,237 hold
after the tree step                     routing, on wires taken a little worse      buffers of that step
======================================  ==========================================  ==========================

The gains above come to about 100 um2 to 150 um2 of hold, clock and
repair buffers. Without the padding after global routing, no end keeps
more hold than the extracted wires and the two margins give it, so hold
inside the derivative must be checked at the chip, flat or with the
derivative's own views (integration notes, section 9.5).

9.8 A1 provisions
-----------------

The derivative carries A0's spares at the same share and pitch, the
dormant trim logic and the reserved control bits, and the nets that A1
changes must keep at least 150 ps of setup slack at SS on its routed
layout, as in section 7.3.

10. The low-power version
=========================

The low-power version ``vtu_lp`` has A0's function cycle for cycle, A0's
clocks, limits, outline (the die of section 5.1) and pins, so that it takes
A0's place in the core's tile. Its power in mode ``func`` at SS, with the
activity of the testbench's workload run, must be at most 55 mW, where A0
draws 98.7 mW. Its RTL is A0's but for five files in ``rtl/lp/``, which
carry the SRAM clock gates of section 10.2. It builds in a folder of its own
(``make DERIVATIVE=lp``), and its settings stand in ``flow/lp/``, one file a
stage.

The die, the macro rows, the channels and the grid are A0's, and each pin
stands where A0's layout has it, as for the 1 GHz grade, so that the
abstract is A0's. Synthesis gives this RTL 60,284 cells where it gives A0's
60,277, and they fill A0's core to 51.9% at the floorplan, as A0's do. The
specification's starting utilization for this version is 53%, and the
floorplan check holds the placed design to it within 3 points (section
5.1).

10.1 Where A0's power goes
--------------------------

Run r32 takes the workload power of A0's released layout apart, from the
sign-off command's power table of each instance and the activity of each
pin. The macro models charge 1.345 pJ at each rising and each falling edge
of each clock pin, whatever the enables, which is 2.42 mW a pin at
900 MHz. There are 24 such pins: one on each of the sixteen 128x64 macros
and a read and a write clock on each of the four 32x46 macros.

====================  =======  =====
Origin                mW       Share
====================  =======  =====
Macro clock pins      58.11    58.8%
Macro other pins      0.02     0.0%
Macro leakage         2.58     2.6%
Macro fixed power     27.20    27.5%
Clock tree            3.43     3.5%
Registers             5.57     5.6%
Spare cells           0.11     0.1%
Other logic           1.49     1.5%
Cell leakage          0.23     0.2%
Total                 98.75
====================  =======  =====

The fixed macro power is the specification's 1.5 mW a 128x64 macro and
0.8 mW a 32x46 macro. Of the 10.8 mW in standard cells, the registers
(clock pins and state) take half and the tree a third.

The macro ports are seldom enabled. The page TLB is read only on a range
miss and written only on a fill, and the queue writes and reads each
descriptor once. The enabled shares of the workload run are given below.

==========================  ============  ==============
Port                        Enabled       Clock power
==========================  ============  ==============
Page-TLB tag and data, 16   5.27% to      2.42 mW each
                            5.28%
Queue read clock, 4         3.77%         2.42 mW each
Queue write clock, 4        3.77%         2.42 mW each
==========================  ============  ==============

The workload runs no flush walk, so the tag macros are enabled exactly as
their data macros are.

10.2 SRAM clock gates
---------------------

Each macro clock pin gets a clock gate of its own, inside the macro's
wrapper, behind the block's clock-gate wrapper. Its enable is the port's
own enable: ``ce`` of a 128x64 macro, ``ren`` for the read clock and
``wen`` for the write clock of a 32x46 macro. A macro then sees a clock
edge exactly in the cycles in which it is enabled, and the model's
behaviour is unchanged, since a macro with its enable low keeps its
contents and its read data. The gates add 24 cells, and no register or
cycle.

A gate's enable must settle before the clock reaches the gate, which is
earlier than the macro's pin by the gate's own delay and its wire, and the
gate's own setup time comes on top. On A0's layout (r32) the enables reach
the macro pins with at least 241.7 ps of setup slack at SS. The worst
starts at the walker's fill register and runs through the victim select
into the tag macro's enable. The page TLB's lookup enable follows the
range-TLB miss, whose hit is registered (the specification's known
one-cycle path of the range TLB), so it comes a few gates after registers,
with 485.3 ps to spare at the tag macros. The gate's clock can arrive up to
about 200 ps before A0's macro pin, so the margin is judged at the gate's
own enable, by the clock-gating setup check on the version's layout
(``make sram-gates``), not at the macro pin.

Where an enable comes late, a wider condition of earlier registers stands
in, and the macro's own enable still selects the cycle. For the fill, any
fill of the bank opens all four ways' gates in place of the victim's, which
costs little since fills are rare (under 0.2% of a bank's cycles). For a lookup, the
range stage's valid register would stand in. It is high in 84.2% of the
workload's cycles, against 5.3% for the misses, and would cost about
16 x 2.42 mW x 0.79 = 30.5 mW, so that it would break the limit.

10.3 Gated SRAM branches of the tree
------------------------------------

Each gate stands beside its macro's clock pin, behind an SRAM clock buffer
of its own, and the buffer is placed as in section 9.6. Before the tree is
built the gate's clock pin comes off the clock net, and the flops on that
net are those whose arrival its macro is to meet. Once the tree stands, the
buffer goes onto the nearest leaf parent of those flops and is tried on
the nets above it, up to three for this version, and it stays where the
macro's clock pin arrives closest to the flops' mean arrival. On a higher
net it stands beside that net's driver and drives the wire to the gate.
The tree nets then carry only the buffers' inputs, as for ungated SRAMs,
and each gate's enable stays beside its macro. The gate drives the macro's
clock pin, so it is an ICGx4 of the tree's LVT threshold in place of the
wrapper's ICGx1, and it adds about 25 ps at SS to the buffer's delay, which
the third net of climb takes back.

Two other places were tried on the way (run r33). A gate on the tree net
that drove the whole wire to its pin gave the queue macros up to 139 ps of
clock slew at TT. A gate on the tree net with a buffer at the pin loaded
the upper tree nets with sixteen gate clock pins, and the west input
register then came 59 ps to 67 ps after the mean, past the port skew
window.

A0's SRAMs were 35 ps to 47 ps after their flops and took 591 hold buffers
(run r27). A pin before its flops takes setup from the paths into the
macro: A0's queue write data has about 58 ps of setup to spare at SS, and
its later pin gave part of it. The climb therefore aims at the flops' mean
and accepts a pin late rather than early, and the setup of every macro
input and the hold buffers on them are read on the routed layout. The
tree itself is the compact derivative's (section 9.6), with LVT buffers.

10.4 Scan
---------

The gates' test enable is ``scan_en``, as for the block's other gates.
During shift every gate is open, so the macros see each shift clock as in
A0. They hold no scan flop, and their outputs reach the chains only in
capture. In capture, with ``scan_en`` low, each gate follows its port's
enable, which is then driven by the scanned state. The chains are A0's
(section 7.1).

10.5 Peak power
---------------

The chip grid must carry the version's peak as well as its workload
figure. With every macro enabled in every cycle, every gate is open and
each clock pin draws its 2.42 mW, so the macros draw what they draw in
A0, 87.9 mW, and the standard cells draw A0's 10.8 mW or somewhat more,
since all lookups then run. The peak is therefore about A0's workload
power, 99 mW, with A0's static drop of about 2.1% on each rail (run r32),
on the same grid and macro places. The version's own figures at the peak
come from its layout, with every macro clock pin at the clock's activity.

10.6 Standard cells
-------------------

The standard cells draw 10.8 mW in A0, 11% of the whole and about a fifth
of the version's budget. The macro gates alone are expected to bring the
version to 98.75 - 58.11 x 0.95 = 43.5 mW, 11.5 mW under the limit, so no
item is added for the registers or the logic: a further register gate
would save at most a part of 5.6 mW and change RTL that the gates do not
need. The derivative's tree carries over (section 9.6), since it takes
clock buffers out without a change of RTL. Its hold measure, which leaves
out the hold repair after global routing, does not: it saves well under
0.1 mW, and A0's three hold repairs, each with its margin, stay.

10.7 Recovery items
-------------------

Recovery removes causes, never margins. The 8 ps hold uncertainty, the
ports' minimum delays of 0, A0's hold repairs after the tree, after global
routing and on the extracted wires with their margins, and the spares stay
as in A0. The items are given below.

======================================  ==========================================  ===========================
Item                                    Cause removed (r32)                         Expected gain
======================================  ==========================================  ===========================
Clock gate on each macro clock pin      Clock-pin energy at every edge, with ports  About 55 mW, 95% of the
                                        enabled in 3.8% to 5.3% of the cycles       58.1 mW of macro clock pins
LVT clock tree                          Insertion delay and clock buffers           A part of the 3.4 mW of the
                                                                                    tree
Gate's buffer on the tree net that      Macro clocks after their flops              Hold buffers on the SRAM
meets the flops' mean arrival                                                       inputs
======================================  ==========================================  ===========================

10.8 A1 provisions
------------------

The version carries A0's spares at the same share and pitch, the dormant
trim logic and the reserved control bits, and the nets that A1 changes
must keep at least 150 ps of setup slack at SS on its routed layout, as in
section 7.3.

10.9 A1 stepping of the version
-------------------------------

The version's A1 stepping (``vtu_lp_a1``) makes A1's two changes of
section 7.3 on the version's released routed layout, by spare cells and
metal alone. Its RTL is A1's patch applied to A0's files, and the
version's own copies take the change through their listed changes, so of
those copies only the top level differs, by the force-miss connection. A1's
scripts run unchanged on the version's database: they find the registers
and spares by query, and each gate takes the free spare of its type
nearest to the cell that it drives on the spare-cell map. The clock tree,
the SRAM clock gates, the scan chains and every cell keep their places, and
only V1 and the layers above it change.

The force-miss bit keeps the page TLB enabled. With ``CTRL[0]`` set,
every range lookup misses, and the page TLB is enabled in 30.3% of the
cycles of a workload run that sets the bit first, against 5.3% with the bit
clear. The stepping then draws 50.9 mW, against 43.1 mW (run r40). The
estimate of about 74 mW had taken the page TLB to be looked up whenever
the range stage holds a valid group (84.2% of the cycles), but a lookup is
presented only for a port that the range TLB looked up, in a cycle in which
the stage is not held. The limit is met at the workload, with the bit
clear, and the figure with the bit set is a property of the validation
mode.

11. The register-file version
=============================

The register-file version ``vtu_rf`` is the low-power version with the page
TLB's sixteen 128x64 single-port SRAMs replaced by the kit's 128x64 two-port
register file. It keeps A0's function cycle for cycle, A0's clocks, outline
and pins, so that it drops into A0's place in the tile, and it signs off at
the low-power version's limits: power at most 55 mW at the workload, and a
static drop within 3% on each rail with 1.5 mW a 128x64 macro and 0.8 mW a
32x46 macro. The queue's four 32x46 register files stay as they are. Its RTL
is the low-power RTL with one file of its own, the page-TLB memory wrapper in
``rtl/rf/``, and its settings stand in ``flow/rf/``. It builds with
``make DERIVATIVE=rf`` in a folder of its own.

11.1 Memories
-------------

The two page-TLB macros are compared below from their LEF and Liberty views.
Both views are typical only and give the same clock-to-output time (218 ps),
input setup time (50 ps), leakage (128.9 uW) and energy of 1.345 pJ at each
edge of each clock pin.

======================  ======================  ==========================
Item                    fakeram7_128x64         fakeregfile_128x64
======================  ======================  ==========================
Size                    16.72 x 21.6 um         8.36 x 33.6 um
Area                    361.2 um2               280.9 um2 (22% less)
Ports                   one, clk, ce, we        read on rclk with ren,
                                                write on wclk with wen and
                                                a 64-bit write mask
Pins                    left edge, M4           left edge, M4, from the
                                                foot: read data 0 to 9.1 um,
                                                write data 9.6 to 18.7 um,
                                                addresses 19.2 to 21.4 um,
                                                mask 21.8 to 30.9 um,
                                                enables and clocks 31.4 to
                                                31.8 um
======================  ======================  ==========================

The sixteen register files take 4,494 um2 of the core where the SRAMs took
5,778 um2.

11.2 Memory wrapper
-------------------

The page TLB uses each memory as a single port, reading or writing the word
at one address in an enabled cycle. The wrapper puts a read cycle (``ce``
high, ``we`` low) on the read port and a write cycle (``ce`` and ``we``
high) on the write port, both at the same address. The two ports are
therefore never enabled in one cycle, so a read never meets a write of the
same word, and the macro's undefined case cannot arise. The register file's
simulation model checks this at every read edge and reports an error, which
fails the run, so every testbench run carries the check. In a write cycle,
and in a cycle that is not enabled, the read port is idle and the read data
holds the word last read, which is what the SRAM's read data does. The read
data therefore equals A0's in every cycle, whether or not the RTL uses it.

Every page-TLB write stores a whole tag or data word, as on the SRAM, so the
write mask is held at all ones by tie cells. It then carries no timing and
no switching, and the macro behaves as the SRAM in every write. The masks
take 1,024 tie cells in the pin channels.

Each clock pin gets a clock gate behind the block's clock-gate wrapper, with
its own port's enable, as in section 10.2: the read clock sees an edge only
in a read cycle and the write clock only in a write cycle. ``scan_en`` opens
both gates during shift, so the macros see every shift clock as in A0. The
wrapper adds a second clock gate and two logic gates a macro, and no
register or cycle. A unit test (``make rf-ram-test``) drives the wrapper and A0's SRAM
model with the same 40,022 cycles of random and directed stimulus and
compares the read data in every cycle, the port enables, the edges at each
clock pin and the write mask.

11.3 Floorplan
--------------

A page-TLB lookup leaves the range stage of the translation path, whose
registers the low-power version places near the middle of the core (about
x = 142 um), and its read data returns through each bank's tag compare to
the bank's hit registers and then to the segment check (about x = 179 um),
both as the mean of their registers (run r49). In A0 and the low-power
version the banks line the north and south edges from x = 57.8 um to
226.7 um, so the lookup crosses half the core's height and up to 85 um of
its width to reach the outer macros, and their read data crosses back.

The register files are half as wide and half again as tall, so a bank of
four pairs takes 106 um of width in place of 169 um. Each bank stands as a
row of four tag and data pairs, even bank north and odd bank south as in
A0, centred near 60% of the core width around the translation path and the
segment check. Each pair faces its 8 um pin channel as in A0. The read data
pins lie at the foot of each macro's pin column, so the north bank stands
upright (MY and R0) and the south bank is turned over (R180 and MX), and
the read data of both banks faces the logic between the rows. The queue keeps A0's places at the west end. The macro
places are given below (run r49).

==============================  =================  ================  ============
Macros                          x, um              y, um             Orientation
==============================  =================  ================  ============
Even bank, four pairs, north    108.00 to 213.72   72.48 to 106.08   MY, R0
Odd bank, four pairs, south     108.00 to 213.72   1.08 to 34.68     R180, MX
==============================  =================  ================  ============

The banks leave 86.8 um of the core's width west of them, beside the
queue, and 49.6 um east of them. The row of each bank is 33.6 um high, and
the logic between the rows is 37.8 um high over the banks and the full
core height west and east of them, so the rows leave just over a third of
the core's height over 106 um of its width.

.. figure:: floorplan_rf.png

   The register-file version's floorplan, drawn from its final layout at
   the scale of A0's floorplan picture (``make DERIVATIVE=rf
   floorplan-picture``, run r49). The read-data pins of each register file
   lie at the foot of its pin column, on the edge that faces the logic
   between the rows: the north bank's at its south end, the south bank's,
   turned over, at its north end.

Pairs stand 27 um apart, five periods of the 5.4 um M5 strap pattern, so
that each pin edge stands about 1.4 um from the nearest strap pair. A strap
on a pin edge must be avoided, because its via stacks down to the rails
hem the pins in and leave the router's violations there.

The macros take 1,284 um2 less than the SRAMs, and their pin channels, 33.6
um long in place of 21.6 um, take 768 um2 more, so the free core grows by
516 um2, and the version starts and is placed at a lower utilization than
the low-power version (section 5.1).

The floorplan was judged at placement, against the low-power version, by the
worst arrival of the lookup address at each macro's address pins and the
worst delay from each macro's read data to its first register, at SS with
ideal clocks (``make crossings``). The alternative with both banks upright,
so that the south bank's read data faces the die edge, was placed as well.
Turning the south bank over took 16 ps off its worst read-data delay and
gave that path 42 ps more slack, against a spread of 35 ps between two
placements of the same bank. Against the low-power version the worst
read-data path has 11 ps more slack and the worst address path 12 ps to 31
ps less (run r41). Both crossings are mostly logic, about 650 ps of lookup
selection before the address pins and 500 ps of tag compare and way select
after the read data, so the shorter wires gain little. The layout meets
timing with this floorplan, with 44.4 ps of setup slack at SS (run r49).

11.4 Power grid
---------------

The core grid is A0's (section 5.3). The macro grid's M5 straps at 1.08 um
pick up the register files' M4 supply bars in all four orientations, and the
rows beside the taller macros keep their M1 and M2 rails up to the macro's
halo. At the peak, with every macro clock running, the register files have
two clock pins each, so the 32 page-TLB clock pins draw 77.5 mW where A0's
16 drew 38.7 mW, and the block about 138 mW where A0 draws 98.7 mW. Scaled
from the low-power version's drop at the peak (2.30% on VDD, run r34), that
was estimated at about 3.2%, above the 3% that the limit sets at the
workload. A functional cycle clocks at most one port of each macro, so the
functional peak is A0's, with A0's drop. The limit applies at the workload,
and both peak figures are reported from the version's layout.

Measured on the routed layout (``make DERIVATIVE=rf peak-supply``, run
r49), the block draws 137.8 mW with every macro clock running, 126.6 mW of
it in the macros. The project's solver gives 18.45 mV (2.93%) on VDD and
16.08 mV (2.55%) on VSS. Scaled by sign-off's drop over the solver's at the
workload, as in section 10.1, that is about 12.5 mV (1.99%) and 13.9 mV
(2.21%). The solver's worst drop is within 0.1 mV of the low-power
version's at its peak (18.46 mV and 16.10 mV at 98.8 mW, run r49), so the
estimate, which scaled the whole drop with the macro power, was high. Where
the extra macro current flows was not analysed further. At the workload
sign-off gives 0.39% (2.43 mV) on VDD and 0.43% (2.72 mV) on VSS (run r49).

11.5 Clock tree
---------------

The tree and the gated macro branches are the low-power version's (sections
10.3 and 9.6). The gated macro clock pins are now 40: a read and a write
clock on each of the sixteen register files and on each of the four queue
macros. Each gate stands beside its pin behind an SRAM clock buffer of its
own, and the buffer climbs to the net whose flops it meets. The read and
write gates of one macro may hang on different nets, so the address that
both ports share must meet setup to the earlier clock and hold to the later
one, which sign-off times at every corner. The slew at the macro clock pins
must stay within 60 ps at TT, and each pin's insertion delay is reported
against that of the flops, with the skew of the port registers, which must
stay within the window that the low-power version keeps.

On the routed layout (run r49) the macro clock pins have at most 41.7 ps of
slew at TT and arrive at 280.0 ps on average at SS, 15.7 ps after the flops'
mean of 264.3 ps. The port registers lie within 19.4 ps of the flops' mean
at SS, against 22.7 ps in the low-power version. The gates' enables have at
least 161.9 ps of clock-gating setup at SS and 116.9 ps of hold at FF.

11.6 Power
----------

The workload enables each page-TLB macro's read port in about 5.3% of the
cycles and its write port only on fills, under 0.2%, so the gated read and
write clocks together draw about what the low-power version's single gated
clock draws. The version is therefore expected near that version's 43 mW,
12 mW under the limit. Power by origin splits the macro clock pins into read
and write clocks.

Sign-off gives 43.22 mW at the workload (run r49), 32.52 mW of it in the
macros, against the low-power version's 43.10 mW. The macro clock pins draw
2.72 mW, 2.34 mW on the read clocks and 0.38 mW on the write clocks.

11.7 A1 provisions
------------------

The version carries the spares at A0's share and pitch, the dormant trim
logic and the reserved control bits, and the nets that A1 changes keep at
least 150 ps of setup slack at SS on its routed layout, as in section 7.3.
The version has no A1 stepping.
