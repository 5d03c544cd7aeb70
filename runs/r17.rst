..
   ---------------------------------------------------------------------------
   r17.rst    The released A0 layout timed at 1 GHz
   ---------------------------------------------------------------------------

==========================================
r17: the released A0 layout timed at 1 GHz
==========================================

The routed A0 layout of release 1.0 (run r16, commit dd5edb3) was judged
by the sign-off command's timing, clock and electrical checks with the
1 GHz grade's configuration, so with ``clk`` at 1000 ps and ``axi_clk`` at
2000 ps, the full derates and the same uncertainty. ``make path-groups
CLK_PERIOD=1000`` then classed the failing endpoints on the layout's own
slow-corner extraction.

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 374 s
         fail setup/func/SS: -0.05055 ns (at least 0), u_csr.g_entry[2].g_lane[0].base_byte[2]$_SDFF_PP0_/QN
              to u_range_tlb.g_port[0].offset_q[4]$_DFF_P_/D; 429 of 26899 endpoints miss, by 8.349 ns in all
         fail output_setup/func/SS: -0.01941 ns (at least 0), u_walker_if.vpn_q[33]$_DFFE_PP_/QN to ptw_req_vpn[33];
              8 of 382 endpoints miss, by 0.07917 ns in all
   PASS  clocks       16 of 16 items passed, 1079 s
   figures: period_ns=1 setup_slack_ns=-0.05055 hold_slack_ns=0.005445

The layout's own extraction reads the misses a little worse (528 endpoints,
worst -68.3 ps), and classes them as below. Launch and capture are the
clock arrivals of the worst path of each group at SS, late and early.

=====================  =====  ==========  ==========  ==========  ======
Group                  Ends   Worst (ps)  Launch      Capture     CRPR
=====================  =====  ==========  ==========  ==========  ======
Ports                  32     -65.0       346.0       (port)      11.0
Range TLB              221    -68.3       362.2       308.3       11.0
Segment former         43     -61.9       357.4       304.5       11.0
Other                  109    -53.2       362.2       355.5       39.3
Lane adders            104    -43.1       356.1       299.8       19.6
Page detector          18     -30.6       354.9       302.4       11.0
Page TLB               1      -17.3       349.0       299.0       11.0
Page-TLB macro reads   0      --          --          --          --
AXI                    0      --          --          --          --
=====================  =====  ==========  ==========  ==========  ======

The flops' clock pins arrive at a mean of 353.8 ps (late, derated) and the
24 SRAM clock pins 42.0 ps after them. The bound compare of the range TLB
is a ripple of eleven OA331 cells built for 1111 ps. The worst output path
runs from a register 61 um from its pin through four hold buffers. The
worst path of "other" ends at a queue macro's write data, an add on the
write pointer. These findings set the grade's plan (section 8 of the design
specification).
