..
   ---------------------------------------------------------------------------
   r01.rst    First full-size synthesis and the lane count
   ---------------------------------------------------------------------------

=======================================
r01: first synthesis and lane count
=======================================

The complete RTL of commit 0cb5672 was synthesized at the slow corner (RVT
and LVT, 1.111 ns, the project's synthesis script, three threads each) once
for each lane count from 8 to 12. The design specification sets ``LANES``
from this run, to bring the synthesized instance count nearest 50,000.

The table below gives the counts from the synthesis reports.

=======  =========  ===========  ==========================
LANES    Cells      Registers    Worst slack, estimate (ps)
=======  =========  ===========  ==========================
8        45,934     11,629       +14
9        48,185     11,866       -149
10       48,533     12,103       -36
11       50,890     12,340       -86
12       53,781     12,577       -72
=======  =========  ===========  ==========================

``LANES`` = 11 gives 50,890 cells, the nearest to 50,000, and is taken. Each
lane adds about 240 registers, and the counts between neighbours move by a
few hundred cells with synthesis choices, so the choice between 10 and 11 is
not large against that noise.

The worst paths at 11 lanes run from the sequencer's group base register,
which drives every lane, through the 48-bit lane add to the end-page
register (-86 ps on the estimate). The group base is to be copied per lane
group and the end page taken by a page-offset carry select, as the timing
plan states, before the outline is frozen.

The register count changes the scan plan. 12,340 registers and about 250
spare flops can't stand in 16 core chains of 600 flops, so the chain
limit was raised (design review record, S6).
