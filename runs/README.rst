..
   ---------------------------------------------------------------------------
   README.rst    Run table of the block
   ---------------------------------------------------------------------------

=====================
Quillwort-VTU runs
=====================

Each row is one run that decided something, failed ones included. Setup
slack (WNS, TNS) is at the SS corner and hold at the FF corner, in mode
``func``, in ps, from the flow's own timing at the stage named, or from the
sign-off command where the stage says so. Overflow counts global-route
overflow edges, DRC the router's violations. Area is the standard-cell area
without macros, in um2. The commit is the RTL's; flow settings changed
between runs as their records say. A record of each run stands beside this
table, named by its run number, where one was written.

=====  ==========  =======  ========================  ============  ========  =======  ==========  =====  =======  ==========================================
Run    Commit      LANES    Stage reached             WNS           TNS       Hold     Overflow    DRC    Area     Note
=====  ==========  =======  ========================  ============  ========  =======  ==========  =====  =======  ==========================================
r01    0cb5672     8-12     Synthesis                 +14           0         n/a      n/a         n/a    7,170    Lane-count trial, record r01
r02    0cb5672     8        Routed                    +13.6         0         -1.2     0           0      n/a      First pass to GDS, 7,500 hold cells
r03    afc8afb     11       Placement                 -59.8         -2,867    +1.8     n/a         n/a    n/a      Scan flops barred from sizing, record r03
r04    afc8afb     11       Clock tree                +5.6          0         n/a      n/a         n/a    n/a      3,661 hold cells, record r04
r05    afc8afb     11       Routed, sign-off timing   +59.1         0         +4.0     0           0      n/a      Clock slew 103.7 ps at spare flops
r06    afc8afb     11       Routed, full sign-off     +51.5         0         -2.3     7           0      9,850    Record r06
r07    afc8afb     11       Routed                    +18.1 (GRT)   0         +4.3     19          0      9,824    Reset leaf balanced, routed hold repair
r08    5cd6e5c     11       Routed, full sign-off     +79.0         0         +4.7     0           0      9,894    Record r08
r09    a8c9ef7     11       Routed, sign-off checks   +45.5         0         +9.0     0           0      n/a      Unread inputs unbuffered, record r08
r10    a8c9ef7     11       Routed, full sign-off     +45.5         0         +9.0     0           0      9,895    SIGNOFF OPEN, 26 passed, record r08
r11    9855885     11       Routed, sign-off checks   +47.4         0         +5.1     0           0      n/a      Trim logic in A0, slew 29.2 ps, record r11
r12    9855885     11       Routed, full sign-off     +47.4         0         +5.1     0           0      10,133   Clean make signoff of 093d541, record r12
r13    9855885     11       Routed, full sign-off     +29.7         0         +5.5     0           0      10,131   Clean make signoff of 03cabd7, PASS, r12
r14    5f97244     11       Routed, sign-off timing   +34.7         0         +4.7     0           0      n/a      Every stride one group a cycle, record r15
r15    5f97244     11       Routed, full sign-off     +60.5         0         +5.4     0           0      10,032   A0 and A1 fail record only, record r15
r16    5f97244     11       Routed, full sign-off     +60.5         0         +5.4     0           0      10,032   Release 1.0, dd5edb3, PASS and release PASS, r16
r17    5f97244     11       A0 at 1000 ps, sign-off   -50.6         -8,349    +5.4     0           0      10,032   528 ends by path group, record r17
r18    5f97244     11       Clock tree, 1000 ps       +14.6         0         +4.3     n/a         n/a    n/a      Synthesis at 1000 ps with SLVT, SLVT tree, r18
r19    5f97244     11       Routed, sign-off timing   +31.0         0         +5.3     0           0      n/a      A0's pins, SRAM relay buffers, record r18
r20    5f97244     11       Routed, sign-off timing   +31.0         0         +9.1     0           0      n/a      Routed hold margin 6 ps, record r18
r21    5f97244     11       Routed, full sign-off     +31.0         0         +9.1     0           0      10,004   1 GHz FAIL: power, IR, parasitics, record r18
r22    5f97244     11       Routed, full sign-off     +31.0         0         +9.1     0           0      10,004   1 GHz SIGNOFF PASS, 28 checks, record r18
r23    5f97244     11       Routed, release bars      +31.0         0         +9.1     0           0      10,004   1 GHz release PASS, 29 checks, record r18
r24    5f97244     11       Routed, full sign-off     +31.0         0         +9.1     0           0      10,004   Release 1.1, grade; A0 and A1 as r16, r24
r25    5f97244     11       Routed, view probe        n/a           n/a       n/a      n/a         n/a    n/a      Grade's open model arc: its cause, r25
r26    5f97244     11       Routed, full sign-off     +31.0         0         +9.1     0           0      10,004   Clean make signoff of b9f3542, as r24, r26
r27    5f97244     11       Routed, layout reports    n/a           n/a       n/a      n/a         n/a    10,032   A0 area by origin, hold by cause, r27
r28    5f97244     11       Routed, full sign-off     +42.7         0         +7.9     0           0      10,038   Compact die with A0's flow, record only, r28
r29    5f97244     11       Routed, flow timing       +0.6 (GRT)    0         +1.6     0           0      n/a      Compact recovery trials c2 to c10, r29
r30    5f97244     11       Routed, full sign-off     +29.2         0         +6.0     0           0      9,864    Compact SIGNOFF PASS, 28 checks, r30
r31    5f97244     11       Routed, full sign-off     +29.2         0         +6.0     0           0      9,864    Release 1.2, four levels PASS, r31
r32    5f97244     11       Routed, power and drop    +60.5         0         +5.4     0           0      10,032   A0 power by origin, SRAM enables, r32
r33    cfa11d3     11       Routed, full sign-off     +21.7         0         +5.3     0           0      10,014   Low-power build 1 FAIL record only, r33
r34    cfa11d3     11       Routed, full sign-off     +41.5         0         +6.1     0           0      10,107   Low-power SIGNOFF PASS, 43.1 mW, r34
r35    cfa11d3     11       Routed, full sign-off     +41.5         0         +6.1     0           0      10,107   Release 1.3, five levels PASS, r35
r36    5f97244     11       Routed, full sign-off     +60.5         0         +5.4     0           0      10,032   A0 and A1 record rows rewritten, r36
r37    cfa11d3     11       Routed, release bars      +41.5         0         +6.1     0           0      10,107   Low-power A1 SIGNOFF PASS, release PASS, r37
r38    5f97244     11       Routed, full sign-off     +24.9         0         +9.2     0           0      10,118   Grade without full adders, arc closed, r38
r39    5f97244     11       Routed, full sign-off     +24.9         0         +5.4     0           0      n/a      Release 1.4, six levels PASS, two rerun, r39
r40    cfa11d3     11       Routed, power             +41.5         0         +6.1     0           0      10,107   LP A1 with CTRL[0] set, 50.9 mW, r40
r41    273822f     11       Routed, GDS and views     n/a           n/a       n/a      3           0      10,096   Register-file layout, builds 1 to 3, r41
r42    273822f     11       Routed, full sign-off     +17.4         0         +7.8     3           0      10,096   Register-file SIGNOFF PASS, 43.2 mW, r42
r43    5f97244     11       Routed, full sign-off     +17.4         0         +5.4     0           0      n/a      Release 1.5, seven levels PASS, exit 0, r43
r44    cfa11d3     11       Routed, power and drop    +41.5         0         +6.1     0           0      10,107   LP A1 with CTRL[0] set, IR 0.69%, r44
r45    5f97244     11       Routed, rebuilt, CI       n/a           n/a       n/a      n/a         n/a    n/a      Release 1.6, 21 of 21 checksums, CI, r45
r46    a301f2f     11       Routed, sign-off checks   +49.5         0         +6.8     15          0      11,061   A0 with moved pins, replaced, record r46
r46    a301f2f     11       Routed, sign-off checks   +36.6         0         +9.0     23          0      11,069   A0 with release 1.0's pins, record r46
r46    a301f2f     11       Routed, sign-off checks   +36.6         0         +9.0     n/a         0      11,069   A1 on the new A0, 0 of 19 layers, r46
r46    a301f2f     11       Routed, sign-off checks   +18.1         0         +8.3     7           0      11,017   1 GHz grade, record r46
r46    a301f2f     11       Routed, sign-off checks   +27.9         0         +4.5     80          0      10,885   Compact derivative, record r46
r46    a301f2f     11       Routed, sign-off checks   +52.2         0         +6.0     39          0      10,979   Low-power version, record r46
r46    a301f2f     11       Routed, sign-off checks   +52.9         0         +6.0     n/a         0      10,979   Low-power A1 stepping, record r46
r46    a301f2f     11       Routed, sign-off checks   +41.3         0         +4.3     74          0      11,006   Register-file, spare squares empty, r46
r46    a301f2f     11       Routed, sign-off checks   +47.4         0         +6.3     62          0      11,071   Register-file, spares mended, r46
r47    a301f2f     11       Routed, full sign-off     +36.6         0         +9.0     23          0      11,069   Release 1.7, seven levels PASS, exit 2, r47
r48    a301f2f     11       Routed, views check       n/a           n/a       n/a      n/a         0      n/a      A0 in the new outline, trim_ready 7.34 ps, r48
r48    a301f2f     11       Routed, sign-off checks   +33.0         0         +6.5     7           0      11,066   Buffers at pins, low-power electrical fails, r48
r49    a301f2f     11       Routed, sign-off checks   +39.5         0         +8.9     7           0      11,020   Release 1.8 layouts, seven levels, record r49
r50    a301f2f     11       Routed, release bars      +39.5         0         +8.9     7           0      11,020   Release 1.8, seven levels PASS, exit 0, r50
=====  ==========  =======  ========================  ============  ========  =======  ==========  =====  =======  ==========================================
