..
   ---------------------------------------------------------------------------
   r49.rst    Final layouts of release 1.8, partial sign-off with record
   ---------------------------------------------------------------------------

===============================================================
r49: final layouts of release 1.8, partial sign-off with record
===============================================================

Every level was laid out from a0d1dde, with the input buffers beside their
pins kept through later repair (4bf3987), and signed off in part with
``--record``, each level from a worktree of that commit:

.. code-block:: text

   signoff run signoff/LEVEL.toml --record -j 3 --only lock,design,bench,goals,size,placement,macros,
       grid,routing,power,ir,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,frozen

All seven ended SIGNOFF PARTIAL with nothing failed; the low-power
version's and its stepping's electrical check, which failed in run r48,
passed. The rows of ``runs/signoff.csv`` and the release checksums come from
these builds (9aaafde).

1. Figures
==========

Sign-off's figures: setup at SS and hold at FF in mode ``func``, workload
power, static drop of the worst rail, synthesized cells, and the project's
floorplan check at placement. Global routing ended each level with the
overflow shown, and detailed routing with no violation.

=================  =========  ========  =========  =======  ========  ===========  ========
Level              Setup, ps  Hold, ps  Power, mW  IR drop  Cells     Utilization  Overflow
=================  =========  ========  =========  =======  ========  ===========  ========
``vtu``            +39.5      +8.9      98.74      2.22%    60,277    54.1%        7
``vtu_a1``         +40.5      +8.9      98.74      2.22%    60,314    A0's         n/a
``vtu_1ghz``       +15.9      +8.4      107.64     2.43%    60,010    54.2%        2
``vtu_compact``    +34.7      +7.4      98.63      2.09%    60,277    65.3%        80
``vtu_lp``         +29.6      +6.6      43.10      0.43%    60,284    54.3%        7
``vtu_lp_a1``      +29.6      +6.6      43.10      0.43%    59,160    A0's         n/a
``vtu_rf``         +44.4      +9.8      43.22      0.43%    60,324    53.1%        72
=================  =========  ========  =========  =======  ========  ===========  ========

Every chain holds 816 or 817 flops (13,884 on A0, 13,876 on the
derivative, 13,879 on the register-file version), and the scan shift
simulation passed on the final netlist of every level but A1, whose chains are A0's.

2. Project checks
=================

The 44 project checks of ``make signoff`` that need no sign-off output ran
on these builds and all passed: the floorplan check, the views check and
the comparisons of each level's views, scan shift and reset from X on every
final netlist, the A1 layer comparison (0 of 19 layers below V1 differ on
either stepping), the A1 slack report and its failing reserve, crossings
of the register-file version, and the release checksums (21 of 21) with
their failing input. The A1 slack report gives, at the slow corner on the
routed layouts:

=================  ==============  ==============
Level              Force miss, ps  CTRL[0], ps
=================  ==============  ==============
``vtu``            594.0           642.4
``vtu_1ghz``       550.9           604.8
``vtu_compact``    546.7           714.1
``vtu_lp``         383.4           704.8
``vtu_rf``         457.9           624.8
=================  ==============  ==============

3. The crossing on chain 16
===========================

Chain 16 runs from core flops to AXI-domain flops with no lockup latch. In
sign-off's shift-mode session at FF on A0's parasitics, the only paths from
``clk`` to ``axi_clk`` through a scan input end at its first AXI flop:

.. code-block:: text

   Startpoint: g_lane[10].u_lane.end_page[34]$_DFF_P_ (clk)
   Endpoint: u_axi_slave.csr_wdata[5]$_SDFFE_PP0P_ (axi_clk), SI
     clock network delay, launch 157.65, capture 179.55
     68.82   slack (MET)

The AXI clock reaches that flop 21.9 ps after the core clock reaches the
last core flop, and hold still has 68.8 ps, so the chip may let
``axi_clk`` lag ``clk`` at the block's ports by that much in shift.

4. Not run here
===============

Coverage, mutants, gatesim, equiv, rtl, structure, crossings (but the
register-file version's report), antenna, DRC and LVS; run r50 runs every
check with the release bars.
