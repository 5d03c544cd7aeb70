..
   ---------------------------------------------------------------------------
   interface.rst    Ports, registers and transfer rules of the block
   ---------------------------------------------------------------------------

=======================================
Quillwort-VTU interface specification
=======================================

The Quillwort-VTU (top module ``vtu``) turns decoded vector memory operations
into physical segments for the load-store unit of one core. This document
gives everything that can be seen at its ports and registers. A testbench
that follows it needs no knowledge of the internal design.

1. Conventions
==============

1.1 Clocks and transfers
------------------------

Every port belongs to the core clock ``clk`` except the AXI4-Lite ports, which
belong to ``axi_clk``. ``axi_clk`` has twice the period of ``clk`` and its
rising edges coincide with every other rising edge of ``clk``. A valid/ready
transfer takes place at a rising edge of its clock at which both valid and
ready are 1. Once raised, a valid output stays 1 with stable data until its
transfer, except when the domain's reset asserts. The block never makes a
valid output depend combinationally on the matching ready input.

"Edge N" counts rising edges of ``clk`` from the edge at which a descriptor is
accepted (edge 0).

1.2 Element and page terms
--------------------------

Pages are 4 KB. A virtual page number (VPN) is VA[47:12], 36 bits. A physical
page number (PPN) is PA[51:12], 40 bits.

The element width ``eew`` is 1, 2, 4 or 8 bytes (codes 0 to 3). An element is
the whole segment of ``nf + 1`` fields, so its size is
``S = (nf + 1) * eew`` bytes, from 1 to 64.

The operation holds elements ``i`` with ``vstart <= i < vl``. Element ``i``
starts at

* ``VA(i) = base_va + i * S`` for a unit-stride operation (``strided`` = 0),
* ``VA(i) = base_va + i * stride`` for a strided operation, with ``stride``
  signed,

taken modulo 2^48, and covers the ``S`` bytes from ``VA(i)``. An element
touches one page, or two adjacent pages when it is split by a page boundary.
A *piece* is the part of one element on one page. Every element gives one or
two pieces. The two pieces of a split element are taken in *walk order*: the
piece on the lower page first, except in a strided operation with a negative
stride, where the piece on the higher page comes first. For an element that
wraps from VA 2^48 - 1 to 0, the page of its first byte counts as the lower
page.

A strided operation is *overlapping* when ``|stride| < S`` (stride 0
included), so that consecutive elements share bytes. All other operations are
*regular*.

2. Ports
========

2.1 Clocks, resets and scan
---------------------------

The table below lists the clock, reset and scan ports.

==============  =====  =====  ===========================================
Port            Dir    Width  Description
==============  =====  =====  ===========================================
``clk``         in     1      Core clock, 900 MHz
``rst_n``       in     1      Core domain reset, active low, asynchronous
``axi_clk``     in     1      AXI4-Lite clock, 450 MHz, edge aligned
``axi_rst_n``   in     1      AXI domain reset, active low, asynchronous
``scan_en``     in     1      Scan shift enable; 0 in functional mode
``scan_in``     in     17     Chain inputs, all timed on ``clk``
``scan_out``    out    17     Chain outputs: 0 to 15 on ``clk``, 16 on
                              ``axi_clk``
==============  =====  =====  ===========================================

Chains 0 to 15 hold core-domain flops. Chain 16 holds core-domain flops
followed by every AXI-domain flop, so it starts on ``clk`` and ends on
``axi_clk``. In shift mode both clocks run at 10 ns, edge aligned.

2.2 Descriptor interface (west)
-------------------------------

A descriptor is transferred when ``desc_valid`` and ``desc_ready`` are both 1
at a rising edge of ``clk``. The fields are listed below.

================  =====  ==================================================
Port              Width  Description
================  =====  ==================================================
``desc_valid``    1      Descriptor offered
``desc_ready``    1      Output. Block can accept a descriptor
``desc_tag``      8      Operation identifier, returned with every output
``desc_store``    1      1 for a store, 0 for a load
``desc_strided``  1      1 for strided, 0 for unit-stride
``desc_base_va``  48     Base virtual address
``desc_stride``   48     Signed byte stride, ignored for unit-stride
``desc_vl``       9      Vector length, 0 to 256
``desc_vstart``   8      First element
``desc_eew``      2      Element width code: 1, 2, 4 or 8 bytes
``desc_nf``       3      Fields per segment, minus one
``desc_fof``      1      Fault-only-first
``desc_asid``     16     Address space identifier
``desc_user``     1      User-mode access
``desc_mxr``      1      Loads may read execute-only pages
``desc_sum``      1      Supervisor may access user pages
================  =====  ==================================================

``desc_ready`` is 0 while the core domain is in reset and while the
descriptor queue holds 32 operations. It is 1 at all other times. Operations
in the pipeline are held in addition to the 32 in the queue. Values of
``desc_vl`` above 256 are not allowed.

2.3 Segment interface (east)
----------------------------

The segment interface has two slots that share one ready. Slot ``s`` (0 or
1) uses bit ``s`` of each one-bit field and bits ``[w*s +: w]`` of each
``w``-bit field. Both slots are transferred at an edge where ``seg_ready``
is 1. Slot 1 is valid only when slot 0 is valid, and holds the later
segment. Slot 1 may become valid while slot 0 waits, and slot 0 stays
unchanged.

==================  ==========  ===========================================
Port                Width/slot  Description
==================  ==========  ===========================================
``seg_valid``       1           Slot holds a segment
``seg_ready``       1 (shared)  Input. Both slots are taken
``seg_tag``         8           Tag of the operation
``seg_pa``          52          PA of the first byte of the first piece
``seg_first_elem``  8           Index of the first element
``seg_last_elem``   8           Index of the last element
``seg_lanes``       LANES       Lane mask
``seg_head``        6           Byte of the first element where it starts
``seg_tail``        6           Byte of the last element where it ends
``seg_last``        1           Last segment of the operation
``seg_device``      1           The page is device memory
==================  ==========  ===========================================

The content of a segment is defined in section 4.

2.4 Trim and fault report (west)
--------------------------------

One report is sent for each operation that is trimmed by fault-only-first or
that raises an exception. Operations that complete in full send none.

==================  =====  ================================================
Port                Width  Description
==================  =====  ================================================
``trim_valid``      1      Report offered
``trim_ready``      1      Input. Report taken
``trim_tag``        8      Tag of the operation
``trim_exception``  1      1 for an exception, 0 for a fault-only-first trim
``trim_vl``         9      New vector length (trim), or faulting element
``trim_va``         48     VA of the first byte of the faulting piece
``trim_cause``      2      1 walker fault, 2 permission fault
==================  =====  ================================================

2.5 Page walker interface (north)
---------------------------------

The block sends one walk request at a time and never has more than one walk
outstanding. The walker answers each request with one response, which has no
ready signal and is always taken.

===================  =====  ===============================================
Port                 Width  Description
===================  =====  ===============================================
``ptw_req_valid``    1      Walk request offered
``ptw_req_ready``    1      Input. Request taken
``ptw_req_vpn``      36     VPN to walk
``ptw_req_asid``     16     ASID to walk in
``ptw_resp_valid``   1      Input. Response present for one cycle
``ptw_resp_vpn``     36     Input. Echo of the request's VPN
``ptw_resp_asid``    16     Input. Echo of the request's ASID
``ptw_resp_ppn``     40     Input. Physical page number
``ptw_resp_r``       1      Input. Readable
``ptw_resp_w``       1      Input. Writable
``ptw_resp_x``       1      Input. Executable
``ptw_resp_u``       1      Input. User page
``ptw_resp_g``       1      Input. Global mapping, valid in every ASID
``ptw_resp_device``  1      Input. Device memory
``ptw_resp_fault``   1      Input. The walk failed; other fields are unused
``ptw_idle``         1      Input. The walker has no walk in flight and no
                            response pending
===================  =====  ===============================================

A walk is outstanding from the transfer of its request until a response with
the same VPN and ASID arrives. A response that matches no outstanding walk is
dropped. After a core domain reset, no request is sent until ``ptw_idle`` has
been sampled at 1 at a rising edge of ``clk`` after the core domain has left
reset, from the edge at which ``desc_ready`` rises. Samples taken between the
rise of ``rst_n`` and that edge do not count. This keeps a response to a walk
from before the reset, which may carry a stale mapping, from matching a new
walk for the same page.

2.6 AXI4-Lite slave (south)
---------------------------

The configuration port is an AXI4-Lite slave with 32-bit data and a 12-bit
byte address, on ``axi_clk``. It has the usual channels, listed below.
``axi_awaddr`` and ``axi_araddr`` bits 1 and 0 are ignored.

================  =====  =================================================
Port              Width  Description
================  =====  =================================================
``axi_awvalid``   1      Write address valid
``axi_awready``   1      Output. Write address ready
``axi_awaddr``    12     Write byte address
``axi_wvalid``    1      Write data valid
``axi_wready``    1      Output. Write data ready
``axi_wdata``     32     Write data
``axi_wstrb``     4      Byte strobes
``axi_bvalid``    1      Output. Write response valid
``axi_bready``    1      Write response ready
``axi_bresp``     2      Output. 0 OKAY, 2 SLVERR
``axi_arvalid``   1      Read address valid
``axi_arready``   1      Output. Read address ready
``axi_araddr``    12     Read byte address
``axi_rvalid``    1      Output. Read data valid
``axi_rready``    1      Read data ready
``axi_rdata``     32     Output. Read data
``axi_rresp``     2      Output. 0 OKAY, 2 SLVERR
================  =====  =================================================

The slave handles one access at a time. It picks the next access at an edge
where it is idle, and raises the readies of that access only. A write with AW
and W both present wins over a read at that edge, and an access already picked
goes first. Every access is performed in the core domain, so a response comes
several ``clk`` cycles after the request. A write response or read data is
given only after the access has taken effect, so a read that follows the
response of a write returns the written value.

3. Registers
============

3.1 Register map
----------------

All registers lie in the core domain and are reset by the core domain reset
only. The map is given below. An access to any other address returns SLVERR,
and a read of it returns 0.

===========  ===================  ======  ======================================
Offset       Name                 Access  Description
===========  ===================  ======  ======================================
0x000        ``CTRL``             RW      Control
0x004        ``STATUS``           RO      Activity
0x008        ``FLUSH``            WO      Page TLB flush command, reads 0
0x100+16n    ``RANGE_BASE[n]``    RW      First 64 KB block, VA[47:16]
0x104+16n    ``RANGE_LIMIT[n]``   RW      Last 64 KB block, VA[47:16]
0x108+16n    ``RANGE_OFFSET[n]``  RW      Translation offset, bits 31 to 0
0x10C+16n    ``RANGE_ATTR[n]``    RW      Valid, permissions, offset bits 35 to 32
===========  ===================  ======  ======================================

``n`` runs from 0 to 15. Writes to read-write registers honour the byte
strobes. A write to ``STATUS`` is ignored with an OKAY response.

3.2 Fields
----------

The fields of each register are given below. Bits that are not listed read 0
and ignore writes. Every field resets to 0.

===================  =======  ====================================================
Register             Bits     Field
===================  =======  ====================================================
``CTRL``             7:0      Reserved, read-write. No function in this stepping
``STATUS``           0        ``busy``: an operation is queued, in the pipeline
                              or waiting for a walk
``STATUS``           1        ``flush_busy``: a flush by ASID is running
``STATUS``           2        ``walk_pending``: a walk request is offered or
                              outstanding
``STATUS``           3        ``walker_wait``: waiting for ``ptw_idle`` after reset
``FLUSH``            0        ``all``: invalidate every page TLB entry
``FLUSH``            1        ``by_asid``: invalidate the non-global entries of ``asid``
``FLUSH``            31:16    ``asid``
``RANGE_BASE[n]``    31:0     VA[47:16] of the first 64 KB block of the range
``RANGE_LIMIT[n]``   31:0     VA[47:16] of the last 64 KB block of the range
``RANGE_OFFSET[n]``  31:0     Offset bits 31 to 0, in 64 KB units
``RANGE_ATTR[n]``    0        ``valid``
``RANGE_ATTR[n]``    1        ``r``: readable
``RANGE_ATTR[n]``    2        ``w``: writable
``RANGE_ATTR[n]``    3        ``x``: executable
``RANGE_ATTR[n]``    4        ``u``: user page
``RANGE_ATTR[n]``    5        ``device``: device memory
``RANGE_ATTR[n]``    11:8     Offset bits 35 to 32
===================  =======  ====================================================

``STATUS`` gives the state at the ``clk`` edge at which the core domain
performs the read, between the read's address transfer and its data. Each bit
falls up to two ``clk`` edges after the event that ends it.

A ``FLUSH`` write without all four strobes is answered OKAY and does nothing.
With ``all`` set, ``by_asid`` is ignored. A full flush takes one cycle. A flush
by ASID walks the 128 sets of both page TLB banks together and takes at least
128 cycles. It is answered when it starts, and ``flush_busy`` is 1 from then
until it ends. A ``FLUSH`` write while a flush by ASID runs waits until it
ends.

4. Translation and segments
===========================

4.1 Translation of a page
-------------------------

Each page that an operation touches is translated in the operation's ASID, in
the order below.

1. **Range TLB.** Entry ``n`` matches when it is valid and
   ``RANGE_BASE[n] <= VA[47:16] <= RANGE_LIMIT[n]``, compared unsigned. The
   lowest matching entry wins. Its translation is
   ``PA[51:16] = VA[47:16] + offset`` modulo 2^36, with ``PA[15:0] = VA[15:0]``,
   and its permissions and device bit are those of ``RANGE_ATTR[n]``.
   Range entries carry no ASID.
2. **Page TLB.** 1,024 entries of 4 KB pages, filled from walks. An entry
   matches when it is valid, its VPN is equal, and its ASID is equal or its
   global bit is set.
3. **Walk.** On a page TLB miss the block sends a walk request. A response
   with ``ptw_resp_fault`` = 1 gives a walker fault (cause 1) and fills
   nothing. Any other response is filled into the page TLB and used, except
   that a response to a walk whose request was offered or outstanding when a
   flush started is dropped, and the walk is sent again after the flush.

The page is then checked for permission. With ``R``, ``W``, ``X`` and ``U``
from the translation, an access is allowed when

* ``store ? W : (R | (X & mxr))`` holds, and
* ``user ? U : (!U | sum)`` holds.

A failed check is a permission fault (cause 2).

4.2 Segments
------------

A segment describes consecutive pieces of one operation on one page. A
segment with first element ``a``, last element ``b`` and page ``P`` stands for
the pieces on page ``P`` of every element from ``a`` to ``b``, and each of
those elements touches ``P``. Its fields are:

* ``seg_pa``: the PA of the first byte of element ``a`` on page ``P``.
* ``seg_head``: that byte's offset within element ``a``. It is 0 unless
  element ``a`` starts on another page.
* ``seg_tail``: the offset within element ``b`` of its last byte on page ``P``.
  It is ``S - 1`` unless element ``b`` ends on another page.
* ``seg_lanes``: bit ``i mod LANES`` is set for each element ``i`` from ``a``
  to ``b``.
* ``seg_device``: the device bit of page ``P``.
* ``seg_last``: this is the last segment of the operation.

Every element from ``a`` to ``b`` is clipped at the edges of page ``P``. In a
regular operation only ``a`` and ``b`` can be split, and ``seg_head`` and
``seg_tail`` give their bytes on ``P``. In an overlapping operation the
elements between them may be split too, and the consumer finds their bytes
from the stride. For example, a load with stride 1, ``eew`` 8, base 0x1FFA
and ``vl`` 16 can send the elements 0 to 5 on page 0x1 as one segment
(``seg_head`` 0, ``seg_tail`` 0), and the elements 0 to 15 on page 0x2 as
another (``seg_head`` 6, ``seg_tail`` 7, ``seg_pa`` the PA of VA 0x2000).

The rules below hold for every operation. The partition of the operation's
pieces into segments is otherwise free: a run of pieces on one page may leave
in one segment or in several.

1. Every piece of every element from ``vstart`` to ``vl' - 1`` lies in exactly
   one segment, where ``vl'`` is ``vl``, or the new vector length when the
   operation is trimmed or raises an exception (section 4.3). No other piece
   is sent.
2. The segments of an operation are sent in order of their first element.
   Two segments with the same first element are sent in walk order: the one
   on the lower page first, or, for a negative stride, the one on the higher
   page first. The empty segment of rule 4 is the operation's last, whatever
   its fields.
3. Segments of different operations are sent in the order in which the
   operations were accepted.
4. Exactly one segment of each operation has ``seg_last`` = 1, and it is the
   operation's last. When no piece remains to be sent with it, it is an
   *empty segment*, with ``seg_lanes`` = 0 and ``seg_pa``, ``seg_first_elem``,
   ``seg_last_elem``, ``seg_head``, ``seg_tail`` and ``seg_device`` all 0. An
   operation with ``vstart >= vl`` sends only an empty segment.
5. The operation's trim or fault report, if any, is transferred no later than
   its last segment.
6. An operation sends at most two segments in one cycle, in one transfer.

4.3 Faults, exceptions and trimming
-----------------------------------

The faulting piece of an operation is the first piece whose page has a
walker fault or a permission fault, with pieces taken in element order and
the two pieces of one element in walk order. Let
``a`` be its element.

* With ``desc_fof`` = 1 and ``a > vstart``, the operation is trimmed. A report
  with ``trim_exception`` = 0, ``trim_vl = a`` and the cause is sent, and
  ``vl' = a``.
* Otherwise the operation raises an exception. A report with
  ``trim_exception`` = 1, ``trim_vl = a`` and the cause is sent, and
  ``vl' = a``.

``trim_va`` is the VA of the first byte of the faulting piece. No piece of
element ``a`` or of a later element is sent, including the piece of element
``a`` on its other page when that page translated cleanly. Pages past the
faulting piece may still be translated and walked, and their faults are not
reported.

4.4 Device memory
-----------------

The device bit of each page is reported with its segments. In this stepping it
does not affect trimming.

5. Requests that meet on one resource
=====================================

The outcomes below are part of the specification. Where the order is free,
both outcomes are allowed, and a test must accept either.

==========================================  ===================================================
Case                                        Outcome
==========================================  ===================================================
Lookup and fill in one page TLB set         The fill is written while lookups are held. A lookup
                                            that follows it, the one that missed included, sees
                                            the new entry
Two pages of one operation missing the      Both are walked in element order, one walk at a
page TLB                                    time
Two boundary pages of one parity in one     Served one after the other, one cycle apart
cycle
Lookup and range-entry write                The write takes effect at one ``clk`` edge. Pages
                                            compared before it use the old value and later ones
                                            the new. Which pages of operations in flight see
                                            which value is free. Software that changes an entry
                                            in use clears its valid bit first, or waits for
                                            ``STATUS.busy`` = 0
Full flush and a walk request offered or    The response is dropped unfilled and the walk is sent
outstanding                                 again
Flush by ASID and a walk request offered    The same, with the walk sent again once the flush
or outstanding                              ends
Lookup during a full flush                  Lookups compared after the flush edge miss; earlier
                                            ones may hit. Which one a page of an operation in
                                            flight sees is free
Lookup during a flush by ASID               Page TLB lookups wait until the flush ends. Range TLB
                                            hits of earlier pages may still leave
Walker response after a core reset          Dropped; no request is sent until ``ptw_idle`` has
                                            been seen at 1
Walker response that matches nothing        Dropped
AXI write and read offered together         The write is done first when AW and W are both
                                            present at the edge where the slave picks (section
                                            2.6)
Core domain reset alone                     ``desc_ready``, ``seg_valid``, ``trim_valid`` and
                                            ``ptw_req_valid`` fall at once. The AXI ready outputs
                                            fall at the second ``axi_clk`` edge after ``rst_n``
                                            falls, and the core domain's registers reset after
                                            that. Queued and in-flight operations are dropped
                                            without output, the page TLB and range entries are
                                            invalidated, and every register returns to its reset
                                            value. An AXI access in flight ends as in the table
                                            below
AXI domain reset alone                      The AXI ready and valid outputs fall at once. An
                                            access in flight is dropped without a response, and
                                            may or may not have taken effect. The core domain
                                            keeps translating with its configuration
==========================================  ===================================================

A reset forces its own domain's ready and valid outputs low at once, so no
transfer completes on them at the first rising edge after it asserts, or
while it is held. The AXI ports stay in the running AXI domain during a core
domain reset. They may still take an access at the first two ``axi_clk``
edges after ``rst_n`` falls, while the core domain's registers are not yet in
reset, and take none after that until ``rst_n`` rises. After ``rst_n``
rises, ``desc_ready`` rises within 8 ``clk`` edges, and an AXI access offered
is taken within 8 ``axi_clk`` edges. After ``axi_rst_n`` rises, an AXI access
offered is taken within 8 ``axi_clk`` edges, provided the core domain is out
of reset. The AXI readies rise only for an access offered. The first access
in the first cycle that a port accepts one is handled normally.

An access in flight when ``rst_n`` falls ends with exactly one response,
unless it was never taken, as the table below gives for each point of the
access. "Taken" means that its address (and data) were transferred on the AXI
ports, at the latest at the second ``axi_clk`` edge after ``rst_n`` falls. An
access is never performed after the core domain leaves reset, and whatever it
did before the reset is cleared by the reset, so no write takes effect twice.

==========================================  ===================================================
Point of the access when ``rst_n`` falls    Outcome
==========================================  ===================================================
Offered, not yet taken                      Taken at one of the first two ``axi_clk`` edges if
                                            the readies are up, and then as below. Otherwise not
                                            taken until the reset ends, and handled normally
                                            then if still offered
Taken, not yet acknowledged by the core     One response, offered by the fourth ``axi_clk`` edge
domain                                      after ``rst_n`` falls. It is OKAY, with the read
                                            data, when the core domain acknowledges the access
                                            before its registers reset, and SLVERR with read
                                            data 0 otherwise. An access answered with SLVERR was
                                            not performed, or was performed in the last cycle
                                            before the reset and is cleared by it
Acknowledged by the core domain             One response with OKAY and, for a read, the data
                                            read before the reset
Response offered, not yet taken             Offered, unchanged, until it is taken
==========================================  ===================================================


6. Performance
==============

6.1 Latency
-----------

The latencies below hold for an operation accepted at edge 0 while the queue
and the pipeline are empty, with ``seg_ready`` held at 1.

* When every page of its first element hits the range TLB, its first
  segment is transferred at edge 12 at the latest.
* When every page of its first element misses the range TLB and hits the
  page TLB, in different banks when there are two, its first segment is
  transferred at edge 15 at the latest.

After the first range TLB miss of an operation, the rest of that operation
leaves three cycles later than on a range TLB hit, and so does every
operation whose first sub-group is steered, in the cycle after its range
lookup, while any earlier item is still on the page TLB path. A page TLB miss
adds the walk and about four cycles more.

6.2 Throughput
--------------

With ``seg_ready`` held at 1 and every page hitting the range TLB, or every
page after the first range miss hitting the page TLB, the figures below hold.
An operation in which the first range miss falls after its first sub-group
takes three cycles more, once, because its later pieces move to the longer
path. A page is new for an element when the element touches it and the
element before it does not. Every page of element ``vstart`` is new. A page
that is new for several elements of a group counts once for each, so a stride
that alternates between two pages takes one cycle for each sub-group of two
elements.

* A strided operation takes ``ceil((vl - vstart) / LANES)`` cycles when each
  group of ``LANES`` elements touches at most two new pages. This holds for
  every stride: overlapping strides and stride 0, negative strides, and
  elements split by page boundaries. A group that touches more new pages is
  cut into sub-groups in element order, each as long as it can be with at
  most two new pages and without parting the two pages of one element, and
  takes one cycle for each sub-group.
* A unit-stride operation takes ``ceil(P / 2)`` cycles, where ``P`` is the
  number of pages it touches.

An operation with ``vstart >= vl`` takes one cycle. Two missing pages of one
parity in one cycle add one cycle. The cycles of an operation are counted
between the first segments of it and of the next operation, which must have
been accepted before the first segment left.

6.3 Measured figures
--------------------

The workload run of the testbench prints the four figures below, each as a
line ``FIGURE NAME VALUE``.

==========================  ==========================================  =====
Figure                      Definition                                  Goal
==========================  ==========================================  =====
``range_hit_latency``       Largest latency of section 6.1, first page  <= 12
                            on a range TLB hit
``page_hit_latency``        The same, first page missing the range TLB  <= 15
                            and hitting the page TLB
``strided_extra_cycles``    Largest excess of the edges between the     <= 0
                            first segments of a strided operation A,
                            of any stride, and the next operation B
                            over ``ceil((vl - vstart) / LANES)`` of
                            A, over pairs where B was accepted before
                            A's first segment left, every page of A
                            and the first
                            of B hit the range TLB, every group of A
                            touches at most two new pages, and
                            ``seg_ready`` stays 1
``unit_extra_cycles``       The same for a unit-stride operation A,     <= 0
                            over ``ceil(P / 2)``
==========================  ==========================================  =====
