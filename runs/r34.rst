..
   ---------------------------------------------------------------------------
   r34.rst    Low-power version: closing build and sign-off
   ---------------------------------------------------------------------------

==================================================
r34: low-power version, closing build and sign-off
==================================================

Build 6 of run r33 (``make DERIVATIVE=lp``, build inputs of a71af97) went
from the floorplan to its views in about four minutes on eight threads.
``signoff run signoff/vtu_lp.toml --record`` passed in 27 minutes and wrote
the version's row of ``runs/signoff.csv``:

.. code-block:: text

   figures: ... synth_cells=55095 die_area_um2=26482 core_area_um2=25711 cell_area_um2=10107
            wire_length_um=5.5823e+05 power_mw=43.062 period_ns=1.111 setup_slack_ns=0.041534
            hold_slack_ns=0.006134 ...
   SIGNOFF PASS vtu_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No violation was left after routing, so the scripted ECO stage had
nothing to mend. The worst setup path at SS, +41.5 ps, runs from a queue macro's read data
into the sequencer's divider, and the worst hold at FF, +6.1 ps, is a scan
path into the AXI slave. In shift the least slack is the reset recovery,
+336 ps. Clock-pin slew is 38.3 ps at TT and the port registers lie within
17.4 ps of their mean at SS. Mutants are 27 of 30 and 18 of 20 in control
logic, and coverage 99.57% of lines and 99.18% of branches.

1. Power
========

``make DERIVATIVE=lp power-origin`` on the sign-off run gives the version's
power beside A0's of run r32.

====================  ========  ========
Origin                A0, mW    lp, mW
====================  ========  ========
Macro clock pins      58.11     2.77
Macro other pins      0.02      0.02
Macro leakage         2.58      2.58
Macro fixed power     27.20     27.20
Clock tree            3.43      2.96
Registers             5.57      5.60
Logic                 1.47      1.53
Hold buffers          0.02      0.01
Spare cells           0.11      0.15
Cell leakage          0.23      0.25
Sum                   98.75     43.06
====================  ========  ========

Each gated clock pin sees an edge in exactly the share of cycles in which
its port is enabled: 5.27% to 5.28% for the sixteen page-TLB macros and
3.77% for the queue's read and write clocks. The tree's 0.47 mW fall
comes from the LVT buffers, 840 clock cells where A0 has 1,089.

``make DERIVATIVE=lp peak-supply`` gives the workload and the peak, with
every SRAM clock pin at the clock's activity:

.. code-block:: text

   Workload: 43.18 mW, 32.57 mW of it in the SRAMs
   VDD: worst static drop 4.21 mV, 0.67% of 0.63 V
   VSS: worst static drop 5.12 mV, 0.81% of 0.63 V
   Every SRAM clocked: 98.73 mW, 87.89 mW of it in the SRAMs
   VDD: worst static drop 18.45 mV, 2.93% of 0.63 V
   VSS: worst static drop 11.79 mV, 1.87% of 0.63 V

Sign-off reads 0.523% (3.30 mV) on VDD and 0.675% (4.25 mV) on VSS at the
workload. Scaled by those ratios, the peak is 14.46 mV (2.30%) on VDD and
9.79 mV on VSS, where A0's sign-off gives 12.86 mV at the same macro power;
the integration notes (section 10.1) take the larger of each.

2. Clocks, gates and hold
=========================

``make DERIVATIVE=lp clock-report`` gives a mean insertion of 260.7 ps at
SS (A0 328.0 ps), the SRAM clock pins 16.5 ps after the flops on average
and at most 55.9 ps of SRAM clock slew at TT. ``make DERIVATIVE=lp
sram-gates`` gives the gates' enables at least 215.6 ps of clock-gating
setup at SS and 136.9 ps of hold at FF, and the macros' own enables at
least 280.3 ps of setup and 33.7 ps of hold. ``make DERIVATIVE=lp
hold-classes`` counts 1,672 hold buffers (A0 2,256), of which 282 on the
SRAM inputs (A0 591), 346 on the west inputs and 173 on the north inputs.

Global routing ended with 13 gcell edges over their adjusted capacity by
one track each, none short of tracks (4 after the repair at global
routing), with the tightest spot at 104% of what detailed routing can
fill, and detailed routing left no violation. Utilization is 52.7% at the
floorplan, 55.3% placed and, with 10,106.9 um2 of standard cells, 56.5%
routed.

3. Project checks
=================

On the same build, each of the version's own checks passed: scan shift
(16 chains of 807 or 808 flops and the AXI chain of 86, 13,012 flops),
reset from X, the floorplan check (55.3% placed against 53% +- 3, 2,040
spares or 3.25%, no SLVT), the views (``check-views: PASS``), the abstract
against A0's (``check-views-LP: PASS``) and the A1 nets (at least 262.9 ps
against 150 ps).
