..
   ---------------------------------------------------------------------------
   r41.rst    Register-file version: floorplan, placement and routing
   ---------------------------------------------------------------------------

==============================================================
r41: layout of the register-file version
==============================================================

The register-file version (``make DERIVATIVE=rf``, design specification,
section 11) was built three times from the commits of this run, each with
8 threads, on the RTL of 273822f. The RTL testbench passed first with A0's
figures (``bench_range_hit_latency`` 12, ``bench_page_hit_latency`` 15,
both extra-cycle figures 0, 9,933 cycles). Synthesis gave 54,637 cells
(54,617 standard cells) where it gives the low-power RTL 55,115.

1. Builds
=========

The table below gives each build and what it decided.

=====  =================================  ===============  ================================================
Build  Macro rows                         Reached          Result
=====  =================================  ===============  ================================================
1      Pairs 25.8 um apart from x 101.95  Detailed route   584 router violations, 566 of them at x 195.7 um;
                                                           extraction refused the layout
2      The same, south bank upright       Placement        Floorplan alternative, crossings below
3      Pairs 27 um apart from x 102.60    GDS and views    0 router violations after 22 rounds
=====  =================================  ===============  ================================================

In build 1 the core grid's VDD strap on M5 stood at x 195.78 um, on the pin
edge of the right macro of way 3 in both banks (x 195.71 um). The strap's via
stacks down to the M2 rails hem the M4 pin escapes in:

.. code-block:: text

   Violations left: 311 Metal Spacing on M4, 131 Short on M4, 88 Lef58EolKeepOut on M4, ...
     25 at ( 195.73 23.16 ) - ( 195.85 24.36 ): pins or wires hemmed in by obstructions or supply wires
   [ERROR RCX-0577] 134 faults of the layout; no parasitics are kept.

Build 3 spaces the pairs at five periods of the 5.4 um M5 pattern and puts
each pin edge 1.4 um from the middle of a strap pair. Its detailed route
went down to 8 to 10 violations by round 12, around the pin edges of the
turned-over macros of ways 0 and 2, and to none by round 22. The hold
repair on the routed wires then rerouted 4 nets, with no violation left. Global routing
started with 13,358 overflowed tracks (14,781 on the low-power version) and
ended with 3 edges over their adjusted capacity, all with free tracks.

2. Crossings at placement
=========================

``make crossings`` gives, for each page-TLB macro at SS with ideal clocks
and estimated wires, the worst arrival of the lookup address at its address
pins and the worst delay from its read data to the first register. The
table compares the worst of each bank. Builds 1 and 2 have the same pair
spacing, so they differ only in the south bank's orientation.

====================  =====  ==============  =============  ===============  =============
Layout                Bank   Address, ps     Slack, ps      Read data, ps    Slack, ps
====================  =====  ==============  =============  ===============  =============
Low-power version     even   756.1           274.9          570.8            221.4
                      odd    784.2           246.8          628.0            172.0
Build 1, south        even   814.6           216.4          615.3            183.2
turned over           odd    796.7           234.3          558.5            247.4
Build 2, south        even   787.0           244.0          580.5            217.9
upright               odd    801.4           229.6          574.8            205.6
====================  =====  ==============  =============  ===============  =============

The even bank is placed alike in builds 1 and 2, and its figures still
differ by up to 35 ps, which is the spread between placements. Within it,
turning the south bank over took 16 ps off its read data delay and gave
42 ps of slack on that path. Against the low-power version the worst read
data path gains 11 ps of slack and the worst address path loses 12 to 31
ps. The crossings are dominated by logic: the address arrives after the
lookup selection in the translation path, about 650 ps, and the tag macros'
read data passes the tag compare and way select, about 500 ps. The wires
that the narrower macros shorten are a small part of either, so the
floorplan gains little slack from them and loses none that sign-off needs
(section 3). Build 3 was not measured at placement.

3. Routed layout
================

The routed layout of build 3 was signed off in run r42. Its utilization,
by the floorplan check's measure (standard cells over the core less macros
and pin channels), is given below against the low-power version's.

====================  ==========================  ==========================
Stage                 Low-power version (r34)     Register-file version
====================  ==========================  ==========================
Macros, channels      6,187 um2, 1,651 um2        4,903 um2, 2,419 um2
Floorplan             52.7%                       51.1%
Placement             55.3%                       53.5%
Routing               56.5%                       54.9%
====================  ==========================  ==========================

The shared files that this version changed (the SDCs' macro derate, the
macro power grid's list of cells and orientations, the synthesis script's
macro views) were checked on the low-power version: rebuilt with them in a
folder of its own, its final DEF, hand-off netlist and GDS equal the
release checksums, 3 of 3.

4. Not checked
==============

* Build 3 was not compared with builds 1 and 2 at placement.
* Only one placement of each floorplan was made, so the 35 ps spread above
  is the only measure of the noise.
