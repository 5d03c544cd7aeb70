..
   ---------------------------------------------------------------------------
   design_review.rst    Review findings of the plan and their cover
   ---------------------------------------------------------------------------

==================================
Quillwort-VTU design review record
==================================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second set of cases was raised later on the
plan and the requirements alone. Each finding below gives the failing case,
its severity, the fix or the reason for none, and the test or run that covers
it. Test names are runs of the top-level testbench (``+test=NAME``).

1. First review
===============

The findings of the first review are listed below.

=====  ===============================================  ========  ================================================  ==========================================
Id     Failing case                                     Severity  Fix                                               Cover
=====  ===============================================  ========  ================================================  ==========================================
R1     eew 8, stride 800 B from a page-aligned base,    High      A segment is a run on one page that can span      ``workload`` (strides of 800 B and
       vl 256: 10 of 32 groups need three segments                groups; at most two leave a cycle, a third        1016 B, ``strided_extra_cycles``);
       against two slots (42 cycles; 63 at 1016 B)                waits in a one-entry spill register               assertion of at most two segments a cycle
R2     Pages only in the page TLB: each group's miss    High      The first range miss of an operation moves it     ``directed`` (page-TLB-only operations
       held the front for three cycles (96 to 128                 to the long path; see R13                         at ``ceil((vl - vstart) / LANES)``
       cycles for vl 256)                                                                                           cycles)
R3     Unit-stride from 0x1_FE00, eew 4, vl 256, page   High      Pages that hit, up to the first miss in element   ``directed`` (first segment by edge 12,
       0x1F in a range entry and 0x20 only in the page            order, leave on the short path                    page-0x20 segment by edge 15)
       TLB: both segments left at edge 15
R4     Latency counted operations queued behind a       Medium    Latency figures count only operations accepted    ``workload`` latency figures
       busy sequencer                                             into an empty queue and pipeline
R5     Throughput figures off by one and counting       Medium    Edges between first segments of back-to-back      ``workload`` throughput figures
       allowed stalls                                             operations, all pages on range hits, seg_ready
                                                                  high
R6     Core reset during a walk: stages held by a       High      The synchronous reset is ORed into every          ``core_reset`` (reset during a walk, then
       clock gate kept the old operation                          clock-gate enable                                 a descriptor in the first ready cycle)
R7     rst_n falls 300 ps before an edge with a         High      Ready and valid outputs are forced low by the     ``core_reset``, ``axi_reset`` (reset
       descriptor offered: registered desc_ready still            synchronizer output after their registers         asserted between edges with a transfer
       accepted it; AXI readies alike                                                                               offered)
R8     Walk for VPN A outstanding at a core reset; a    High      The response echoes VPN and ASID and is dropped   ``core_reset`` (stale response)
       later walk for B; A's response filled B                    unless it matches the outstanding walk
R9     A1 changes did not fit spare cells and metal     High      General trim point in A0 with the A1 flags        A0 timing of the A1 nets (placed
                                                                  registered at the trim logic; force-miss gates    design); A1 sign-off run
                                                                  the lookup-valid register input; 150 ps of
                                                                  slack on every A1 net; spare clusters beside
                                                                  those nets
R10    Logic band 62 to 70% full instead of 52%         Medium    Utilization over the core less macros and their   Floorplan check at the first placement
                                                                  channels; core about 221 x 88 um
R11    The cell ceiling is twice the planned size       Medium    None to the limit. The planned size is held by    First-synthesis count and the
                                                                  the choice of ``LANES`` and by the project's own  ``LANES`` choice in the run records
                                                                  count
R12    IR drop judged at the typical corner             Medium    Drop judged at SS, 0.63 V                         Sign-off ir check
=====  ===============================================  ========  ================================================  ==========================================

2. Second review and design changes
===================================

The cases below were raised later on the plan and the requirements alone, or
come from a change to the plan during design. Each case that held for the plan
is listed with its fix.

=====  ===============================================  ========  ================================================  ==========================================
Id     Failing case                                     Severity  Fix                                               Cover
=====  ===============================================  ========  ================================================  ==========================================
S1     Unit-stride fof load, eew 8, base 0x1FFC0, vl    High      When a cut leaves no run to carry the last flag,  ``fof`` (both bases)
       16, elements 8 to 15 on a faulting page: the               an empty segment with the last flag is sent.
       first run left without the last flag and no                A piece of a split element past the first miss
       segment ever carried it. With base 0x1FFC4 the             waits on the long path with the element's other
       first half of element 7 left before the trim at            page, so nothing of the trimmed element leaves
       7
S2     A1, fof load, eew 8, base 0x1FF8, vl 16: device  High      A1 trims at ``vstart + 1`` only when the device   A1 testbench run (respin)
       page 1 holds only element 0, so the plan's                 piece also holds it; A0 registers the flag that
       rule trimmed at 1 on an ordinary page                      a piece holds ``vstart + 1`` at the trim logic
S3     Strided, stride 1, eew 8 across a page           High      Overlapping operations (``|stride|`` below the    ``random`` runs with overlapping strides
       boundary: 14 pieces in one group against two               element size) are walked one element a cycle,
       slots and one spill                                        each piece in a one-element segment
S4     ``rst_n`` asserts near an ``axi_clk`` edge: the  High      Two flops after each synchronizer give a reset    ``axi_reset``, ``core_reset``; crossings
       acknowledge, forced low asynchronously, changed            that asserts at a clock edge; it alone resets     check at sign-off
       inside the AXI flops' setup window                         the handshake registers, and only port outputs
                                                                  are forced low asynchronously
S5     Walk for VPN X, ASID 1 in flight at a core       High      Input ``ptw_idle``: after a core reset no walk    ``core_reset`` (same VPN and ASID)
       reset; after it a new walk for the same X and              is sent until it has been seen high
       ASID matched the stale response
S6     First synthesis at 11 lanes: 12,340              Medium    Each core-domain chain holds at most 820 flops    Scan-chain check on the placed design
       registers and about 250 spare flops against                (13,120 places; 800 until the A0 trim logic of    (``check-floorplan``, ``check-scan``)
       16 core chains of at most 600 flops (9,600                 V12 brought 12,948 scan flops), so shift takes
       places)                                                    up to 8.2 us a pattern at 100 MHz. The port
                                                                  list keeps 17 chains
R13    The plan's three-cycle hold of the front at an   Low       Change: no hold. The long path keeps order by     ``directed`` (page-TLB-only operations),
       operation's first range miss cost three cycles             itself, and an operation that starts while it     ``workload``
       per such operation and had no function once the            holds items takes it from its start
       long path carries every later page
=====  ===============================================  ========  ================================================  ==========================================

3. Review of the changes
=========================

The changes S1 to S6 and R13 were reviewed in the same way, by a reader who
had only the requirements and the specification. The cases below were worked
by hand and not run. Open cases are listed in the README as well.

=====  ===============================================  ========  ================================================  ==========================================
Id     Failing case                                     Severity  Fix                                               Cover
=====  ===============================================  ========  ================================================  ==========================================
V1     Strided, stride 0, eew 8, vl 256 on one page:    High      Fixed. Segments clip every element at the page    ``workload`` (``strided_extra_cycles``
       walked one element a cycle, 256 cycles against             edges, and an overlapping group, which touches    over stride 0 and overlapping
       32. Stride 1 alike                                         at most two pages, leaves whole as two runs       operations), ``directed``, ``fof``
                                                                  that overlap in their elements
V2     Unit-stride store, S 64, base 0x1EFE0, vl 128,   High      Fixed. An element that crosses into the next      ``fof``, ``random``
       permission fault on page 0x20: element 64                  walk step travels whole in that step's sub-group
       straddles two walk steps and its piece on 0x1F
       left before the fault
V3     Stride 8192, eew 8, first two pages in the page  High      Fixed. The packet is cut at the delayed page, as  ``directed``
       TLB and in one bank: the second read is a cycle            at a range miss, so the first part leaves at
       late and the first segment leaves at edge 16               edge 15
V4     Unit-stride, base 0x1FFFC, page 0x1F a range     Medium    Fixed in the specification. The latency bounds    ``directed``, ``workload`` figures
       hit and page 0x20 only in the page TLB: element            hold when every page of the first element hits
       0 is split and its first segment can only leave
       at edge 15
V5     Operation B reaches the range lookup in the      Medium    Fixed in the specification. The path of B is      ``random``
       cycle in which A's first miss is registered                chosen in its steering cycle, the cycle after
                                                                  its lookup, as the RTL does
V6     Stride -64, eew 8, split elements: throughput    Medium    Fixed. A split element's pieces go in walk        ``workload`` (negative split
       stated as unspecified although the rules reach             order, higher page first, and a page is new only  operations in
       32 cycles                                                  when the element before does not touch it, so     ``strided_extra_cycles``), ``fof``
                                                                  the higher page no longer counts twice
V7     ``rst_n`` falls 300 ps before edge k+1: the AXI  Medium    Fixed. An AXI copy of the core reset closes the   ``core_reset`` (reset at every edge
       ready register still accepts at k+4, after the             readies from its registers at the second AXI      of a write and a read, four phases an
       CSRs were reset at k+3                                     edge, the core registers reset after the fourth   edge)
                                                                  ``clk`` edge, and an access still unanswered
                                                                  gets SLVERR. Nothing is performed after the
                                                                  reset (see W1)
V8     ``axi_rst_n`` falls 300 ps before edge j+1 with  Medium    Already handled. The request rises one edge       ``axi_reset``
       a write offered: the slave takes it internally             after the take, and rst, which asserts at the
       although the ports are forced low, and the core            second edge, masks it, so the core never sees it
       performs it                                                (traced by hand in the RTL)
V9     Stride 64, first range miss at element 64: A     Low       Fixed in the specification. Three cycles more,    ``directed``
       and B first segments 35 cycles apart against 32            once, for an operation whose pieces move to the
                                                                  longer path
V10    Split element whose second page has the lower    Low       Fixed in the specification. Equal first elements  ``fof``, ``random``
       PA; empty last segment with element 0                      are ordered by ``seg_head``, and the empty
                                                                  segment is always last
V11    Stride -2^47: elements alternate between two     Low       Fixed in the specification. A page is new when    ``workload`` figure definition
       pages, none new by the old wording                         the element before does not touch it
V12    A1 layout on the A0 database: the device-memory  High      Fixed in A0. The trim logic stands in A0          A1 ECO run, ``a1`` bench run, A1
       trim needs the flags before the trim decision,             behind an enable register that loads 0, and       sign-off
       two flags were removed by the layout as unread,            A1 moves its D input to one spare inverter.
       and vstart + 1 needs an element address that no            Force-miss takes two spares
       A0 net carries
V13    A1 force-miss gating the lookup-valid register   Medium    Fixed in A1. Force-miss gates the lookup-valid    ``a1`` bench run
       input: that register also starts the page-TLB              term of the hit register instead
       lookup, so no miss reaches it
=====  ===============================================  ========  ================================================  ==========================================

4. Review of the stride and reset changes
=========================================

The changes for V1, V6 and V7 (segments clipped at page edges, runs of
overlapping elements, walk order, and the AXI domain's copy of the core
reset) were reviewed by a reader who had only the requirements and the
changed specifications. The reader worked the cases below by hand and ran
nothing.

=====  ===============================================  ========  ================================================  ==========================================
Id     Failing case                                     Severity  Fix                                               Cover
=====  ===============================================  ========  ================================================  ==========================================
W1     Write offered with the readies up, ``rst_n``     High      Fixed. The AXI readies are registers with no      ``core_reset`` (reset at each phase of a
       falls 400 ps before an ``axi_clk`` edge: the               asynchronous force. The AXI copy of the core      write and a read)
       asynchronous force may come too late for the               reset closes them at the second edge, the core
       master, which counts the write as taken, while             registers reset only after the fourth ``clk``
       the slave drops it without a response                      edge, and every access taken before gets one
                                                                  response
W2     Overlapping operation B behind an operation A    Medium    Already handled. The spilled run leaves with B's  ``workload`` (twelve such pairs in
       whose last run waits in the spill: three runs              first run, and B's runs then leave one cycle      ``strided_extra_cycles``), ``directed``
       for two slots in B's first output cycle                    behind their packets, two a cycle. The next       (A to B and B to the next operation
                                                                  operation's first run still shares its first      each at the bound)
                                                                  output cycle, so neither A nor B takes a cycle
                                                                  more. At 11 lanes the case as given has three
                                                                  new pages in A's first group, so the tests move
                                                                  A to page offset 0x600 with vl 22
W3     Stride 6144, S 64, base 0x7E0, vl 3: the middle  Medium    Fixed in the specification. A group with more     ``workload`` figure definition
       element is split and each pair of elements                 than two new pages takes one cycle a sub-group,
       holds three new pages, so three sub-groups                 cut greedily without parting one element's
       against the two cycles that the count gave                 pages
W4     A1 device-memory trim: cause, ``trim_va`` and    Medium    Already handled. The interface specification of   ``a1`` bench run
       ``CTRL[0]`` are not defined in A0's interface              A1 defines cause 3, ``trim_va`` and
       specification; the requirement says past                   ``force_miss``. Element ``vstart`` never trims,
       element zero and the design past ``vstart``                as for faults, so that an operation restarted
                                                                  at ``vstart`` always makes progress
W5     Core acknowledge and the SLVERR of a reset at    Low       Fixed with W1. The error ends an access at the    ``core_reset``
       the same ``axi_clk`` edge: which wins is not               third ``axi_clk`` edge, after the core registers
       stated                                                     have reset, so no acknowledge can come then
=====  ===============================================  ========  ================================================  ==========================================

5. Review of the 1 GHz speed grade plan
=======================================

The implementation plan of the 1 GHz speed grade (design specification,
section 8) was reviewed by a reader who had only the requirements and the
plan. The reader worked paths and cases through it by hand and ran nothing.
The figures in the fix and cover columns are from runs r17 and r20.

=====  ===============================================  ========  ================================================  ==========================================
Id     Failing case                                     Severity  Fix                                               Cover
=====  ===============================================  ========  ================================================  ==========================================
X1     Relay buffers on the SRAM clocks: 101.5 um       High      Measured, not rebuilt. The SRAM pins arrive       ``make path-groups`` (SRAM read and write
       split into three hops makes that macro about               48.3 ps after the flops at SS and spread over     lines), ``make clock-report`` (SRAM
       80 ps later, the reads out of it lose that, and            68.5 ps. The worst read path has +29.5 ps, the    table), hold buffers in the run record
       the write pins need more hold buffers; no                  worst write +125.0 ps, and the run took 2,103
       target arrival bounds the branches                         hold buffers against 2,256 in A0. A branch built
                                                                  to one target arrival is left as a known
                                                                  weakness
X2     The clock share of section 8.1 is wrong: a       Medium    Fixed in the specification. Of the 42.9 ps that   r17 and r20 records; sign-off setup
       5% derate on 337 ps of insertion can cost at               the worst range-TLB path loses to its clock,      +31.0 ps at SS
       most 34 ps, not 50 to 55, so the tree alone                about 22 ps are derates and 21 ps skew. The
       cannot close 50.6 ps and synthesis needs a                 netlist synthesized for 1000 ps with SLVT met
       budget                                                     its own estimate by 86 ps, and the routed grade
                                                                  meets at SS by 31.0 ps
X3     Nothing holds SLVT to its budget: with three     High      The floorplan check counts SLVT at placement and  Floorplan check on the grade (6.0%
       thresholds of one footprint, mapping and                   fails above 25%. Synthesis gave 8.6% and the      placed); run record (7.7% routed);
       repair could pick SLVT almost everywhere, and              routed layout 7.7%. Sign-off computes power and   sign-off ``power`` and ``ir`` of the
       IR drop is not recomputed at 1 GHz                         IR drop with the workload at 1000 ps              grade
X4     The grade has no A1, and the A1 nets' 150 ps at  Medium    A respin of the grade is not in this release.     ``make GRADE=1ghz a1-slack``: at least
       1111 ps may shrink to about 39 ps at 1000 ps;              The A1 nets keep at least 174.0 ps on the         174.0 ps routed
       a threshold swap is no metal-only change                   grade's routed layout. The specification now
                                                                  limits the threshold swap to the grade's own
                                                                  ECO stage
X5     Port budgets at the mean clock arrival: a        Medium    Already handled for the reference. Sign-off and   Sign-off ``clocks`` (port skew) and
       single SS figure applied at FF would put hold              the flow compute the mean arrival in each         ``slack`` at every corner; port paths
       buffers on port paths and give false setup                 corner's own session. The hold buffers on port    in the r20 record
       slack; the worst A0 output path has four hold              paths follow from the budgets' minimum delay of
       buffers                                                    0 at the mean arrival, and stay. Output paths
                                                                  meet at SS by 19.0 ps in the flow's extraction
=====  ===============================================  ========  ================================================  ==========================================

6. Review of the compact derivative plan
========================================

The plan of the compact derivative (design specification, section 9) was
reviewed by a reader who had only the requirements, the derivative's
limits and the plan, and who ran nothing. The reader recomputed the outline
on the row and site grid, the free core and the utilization, and found
them right. The five findings are listed below. Runs r28 to r30 hold the
figures of the fix and cover columns.

=====  ===============================================  ========  ================================================  ==========================================
Id     Failing case                                     Severity  Fix                                               Cover
=====  ===============================================  ========  ================================================  ==========================================
D1     The placer's target density of 0.62 lies below   High      Fixed. The derivative sets 0.65, the lowest       Floorplan check (utilization, keep-outs);
       the fill of 63.2% at the floorplan and 66.4%               target the placer takes at this fill; it had      global-route overflow and detailed-route
       after repair, so the placer must either stop               raised 0.62 to 0.65 itself in the first try,      violations in each run record
       or spread logic into the channels                          and timing and routability take it to about
                                                                  0.69. The channels' soft blockages keep logic
                                                                  out of them. A target of 0.68 was tried and
                                                                  cost 28 ps of setup in the flow's timing (r29)
D2     A gated subtree one level deep: the climb of     Medium    Already handled in the script, now stated in      Sign-off ``equiv`` on the final layout:
       the SRAM clock buffer can reach the clock                  the plan. The climb stops at a clock gate's       every macro input, clock pins among them,
       gate's ungated input, so the macro would be                output. On a higher net the buffer stands         equal to the synthesized netlist
       clocked every cycle, which the equivalence                 beside that net's driver, which also keeps the
       check before the tree cannot see                           port registers' leaves on time (r29)
D3     The scan and register buffers were put in with   Medium    Partly accepted. The margins stay: 5 ps after     Sign-off hold at FF and SS; the
       the tree step's 5 ps margin, so counting ends              the tree, 1 ps on the routed wires. What goes     integration notes' hold allowance for
       that miss at 0 ps as surplus drops that margin;            is the repair after global routing, which pads    the chip's flat timing
       the chip's flat timing can read hold worse                 ends by wires it takes a little worse. The
       than the block alone, which A0's padding hid               final hold slack is stated with the chip
                                                                  allowance in the integration notes
D4     The gains are overstated: the 128x64 inputs      Low       Fixed in the plan. Gains are counted per end,     Hold classes of the final layout against
       ask 55 ps of hold beyond the derate and 63 ps              the SRAM item covers only the ends with 47 ps     r27 (``make hold-classes``); area report
       with the uncertainty, so aligned clocks free               or more beyond the macros' hold time, and the     (``make area-report``)
       only long paths; LVT buffers have RVT's                    LVT item gains count and insertion, not cell
       footprints; 10,031.6 - 300 um2 is 66.0%,                   size. The routed fill is given as a range
       not 67%
D5     The IR-drop figure is not derived: the           Low       Fixed in the plan. The drop is derived from       Sign-off ``ir`` per rail
       cells' current density rises 21% and each M8               A0's 2.06% (r16), the cells' 21% and the 9 M8
       strap carries up to 8% more, and A0's drop is              straps a rail where A0's VSS had 10, to 2.1% to
       not given                                                  2.3%
=====  ===============================================  ========  ================================================  ==========================================

7. Review of the low-power version plan
=======================================

The plan of the low-power version (design specification, section 10) was
reviewed by a reader who had only the requirements, the version's request
and the plan, and who ran nothing. The reader recomputed the power budget
(2.421 mW a clock pin, 2.77 mW left on the gated pins, 43.4 mW in all),
the peak and the stand-in's 30.5 mW, and found them right. The gated
clock's function, with each gate's enable equal to its port's enable, and
the scan plan were found sound. The three findings are listed below.

=====  ===============================================  ========  ================================================  ==========================================
Id     Failing case                                     Severity  Fix                                               Cover
=====  ===============================================  ========  ================================================  ==========================================
L1     A gated pin up to 35 ps before its flops takes   Medium    Fixed in the plan. The climb aims at the flops'   Sign-off setup at SS on every macro
       that much setup from the paths into the macro:             mean arrival and accepts a pin late rather than   input; SRAM input hold buffers in the
       A0's queue write data keeps about 58 ps at SS              early; the setup of each macro input and its      hold classes of the final layout
       with a pin 35 to 47 ps late, so a pin 35 ps                hold buffers are read on the routed layout
       early leaves -12 to -24 ps
L2     The enable margin is quoted at the macro pin     Medium    Fixed in the plan. The margin is judged at each   Sign-off gating setup and hold at SS and
       (241.7 ps on A0), but the gate's clock comes up            gate's enable by the clock-gating check on the    FF; ``make sram-gates`` on the final
       to about 200 ps earlier and its setup and a new            version's layout. A late fill enable would open   layout, gate by gate
       wire come on top, which leaves as little as                all four ways' gates of the bank on any fill
       40 ps
L3     The hold repair after global routing is left     Medium    Fixed. The version keeps A0's three hold          Sign-off hold at FF and SS; hold classes
       out, as in the compact derivative, although the            repairs with their margins; the item saved        of the final layout
       repair margins must stay; the chip's flat                  under 0.1 mW
       timing can read hold worse than the block
       alone
=====  ===============================================  ========  ================================================  ==========================================

8. Review of the register-file version plan
===========================================

The plan of the register-file version (design specification, section 11)
was read by a reviewer who had the version's request, the plan, the
repository and the reports of the first builds, and who ran no tool. The
reviewer found the wrapper equal to A0's SRAM in every cycle, including the
read data of write and idle cycles and scan shift with both gates open, and
the figures taken from the macro views, the clock-pin power, the band and
bank sizes, the strap spacing and the workload power estimate right. The
findings are listed below.

=====  ===============================================  ========  ================================================  ==========================================
Id     Failing case                                     Severity  Fix                                               Cover
=====  ===============================================  ========  ================================================  ==========================================
F1     The plan claims the narrower macros sit closer   High      Fixed in the plan and the run record. The         ``make crossings`` on the low-power
       to the logic, but gives no figures; the first              crossing figures of both orientations and the     version and builds 1 and 2 (run r41)
       placement's address arrival was 30 ps worse                low-power version stand in run r41. The
       than the low-power version's. The pin table                crossings are mostly logic, so the floorplan
       misplaced the addresses and mask                           gains little from the shorter wires; the
                                                                  orientation is kept for its read-data slack.
                                                                  The pin table gives each group
F2     With every macro clock running the block draws   High      Fixed in the plan. The limit is the workload's;   ``make DERIVATIVE=rf peak-supply`` on the
       about 138 mW, whose drop scales to about 3.2%,             the peak with every clock running and the         routed layout (run r42)
       and the plan gave no estimate                              functional peak, one port a macro, are
                                                                  reported from the layout
F3     Congestion in the 34.3 um band between the       Medium    None needed: the layout routed with no            Router violations and global-route
       rows is not analysed; alternate pairs sit                  violation, and global routing started with        overflow of build 3 (run r41), sign-off
       differently under the 10.8 um M7 pattern, and              fewer overflowed tracks than the low-power        ``routing`` and ``drc`` (run r42)
       cells fill the gaps between pairs                          version's
F4     A macro's read and write gates may hang on       Medium    Fixed. The clock report lists each pin (40),      ``make DERIVATIVE=rf clock-report``;
       different nets; the clock report listed one                and sign-off times the shared address against     sign-off ``slack`` at every corner in
       clock pin a macro (20 of 40); no skew window               both clocks at every corner. The port registers   both modes (run r42)
       was set for the port registers                             keep the low-power version's window
F5     Hold buffers by class, utilization by stage      Medium    Fixed. Each is reported against the low-power     ``make hold-classes``, ``area-report``,
       and the gate enables' setup are not planned                version                                           ``sram-gates``, run r41 section 3 and
                                                                                                                    run r42
F6     The model's check never fires, since the         Low       Fixed in the plan's wording. The check reports    ``make rf-ram-test-bad``: the wrapper
       enables are exclusive, and an error report                an error, which fails the run; it was seen to     that keeps the read port enabled in
       does not stop the run                                      fail on a wrapper that enables both ports         write cycles
F7     1,284 um2, not 1,285; the utilization falls      Low       Fixed in the plan                                 Design specification, section 11
       because the free core grows by 516 um2 while
       the channels grow by 768 um2; the 1,024 tie
       cells are not mentioned
=====  ===============================================  ========  ================================================  ==========================================
