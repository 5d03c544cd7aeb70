..
   ---------------------------------------------------------------------------
   r03.rst    First placement at 11 lanes
   ---------------------------------------------------------------------------

=====================================
r03: first placement at 11 lanes
=====================================

The first placement at 11 lanes (50,890 cells, 12,340 registers, 13,692 um2
with macros) missed setup at the slow corner by 59.8 ps, TNS -2,867 ps. Hold
at placement was +1.8 ps, and the 16 core chains held 782 flops each.

The worst path ran from the range TLB's port-0 VPN copy (``vpn_q[46]``) to
the offset register. The VPN copy had become an SDFHx1 at the scan swap and
drove 14 fF with 222 ps of slew, 168 ps from clock to output. The platform's
list of cells not to use bars every scan flop (``SDF*``), so repair could not
size any flop after the swap.

The flow's list was replaced in its settings: scan flops may be sized, while
the low-active SDFL cells and fractional drives stay barred. The next
placement met setup with +5.6 ps (run r04).

==============  =========  ========
Figure          r03        r04
==============  =========  ========
WNS, ps         -59.8      +5.6
TNS, ps         -2,867     0
==============  =========  ========
