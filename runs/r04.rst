..
   ---------------------------------------------------------------------------
   r04.rst    Hold cells on scan paths and the chain order
   ---------------------------------------------------------------------------

==============================================
r04: hold cells on scan paths
==============================================

After the clock tree of run r04, 3,080 endpoints missed hold at the fast
corner and repair added 3,661 hold cells, 2,703 of them on scan-in paths and
287 on SRAM inputs. The first pass to GDS at 8 lanes (r02) had needed about
7,500.

The launch and capture arrivals of all 12,584 chain links were measured at
FF. The table below sorts them by what the two flops share.

==========================  ======  ===============  ======
Link                        Links   With hold cells  Cells
==========================  ======  ===============  ======
Same clock leaf             3,152   105              182
Other leaf, same gate       917     81               147
Other clock gate            8,515   3,049            3,392
==========================  ======  ===============  ======

The mean spread of arrivals is about 26 ps on every kind of link. On one
leaf, clock reconvergence pessimism removal takes the 5% derates back to the
leaf buffer. Across clock gates the common path ends near the root, so about
17 ps of derate stays and hold fails. The chains had been stitched in strips
by location alone.

The chains are now grouped by clock net before placement and walked again
leaf by leaf after the tree. With that order 11,079 links share a leaf and
1,505 cross one. Hold cells after the tree fell to 1,293, of which 343 on
scan-in paths.

==========================  =========  =========
Figure                      Before     After
==========================  =========  =========
Hold cells after the tree   3,661      1,293
On scan-in paths            2,703      343
==========================  =========  =========
