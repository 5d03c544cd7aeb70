..
   ---------------------------------------------------------------------------
   r42.rst    Register-file version: sign-off and the project's measures
   ---------------------------------------------------------------------------

=================================================================
r42: register-file version, sign-off and measures against lp
=================================================================

The routed layout of build 3 of run r41 (``make DERIVATIVE=rf``, build
inputs of b948183, RTL of 273822f, 8 threads) was signed off with
``signoff run signoff/vtu_rf.toml --record -j 5`` in a folder of its own.
The run passed in 42 minutes and wrote the version's rows of
``runs/signoff.csv`` (commit b5c0c52):

.. code-block:: text

   figures: synth_cells=54617 die_area_um2=26481.9 core_area_um2=25711 cell_area_um2=10096.1
            wire_length_um=519854 power_mw=43.2363 period_ns=1.111 setup_slack_ns=0.017386
            hold_slack_ns=0.00782 ...
   SIGNOFF PASS vtu_rf: 28 checks passed

The layout's final DEF, hand-off netlist and GDS gave the checksums that
``runs/release_checksums.txt`` holds for ``vtu_rf``. The machine was shut
down during the version's release run, and its verdict was lost with the
run's folder; the release run was made again in run r43, on the layout
that release 1.5 rebuilt from a clean checkout. The logs of this run were
lost with the machine, so the figures below are those that were taken from
them into the records and documents before; run r43 repeats every one of
the project's measures on the rebuilt layout.

1. Timing
=========

==================  ==================  ==================
Item                Low-power (r34)     Register-file
==================  ==================  ==================
Setup, func, SS     +41.5 ps            +17.4 ps
Setup, func, TT     n/a                 +209 ps
Setup, func, FF     n/a                 +300 ps
Recovery, shift, SS +336 ps             +385 ps
Hold, FF            +6.1 ps             +7.8 ps
Hold, SS            +25.2 ps            +25.3 ps
Hold, TT            n/a                 +12.8 ps
==================  ==================  ==================

Setup and hold are met at every corner in both modes. The setup margin at
SS is the smallest of the block's levels.

2. Power and supply
===================

Sign-off gives 43.24 mW at the workload, 32.57 mW of it in the macros,
against the low-power version's 43.06 mW, and a static drop of 0.40%
(2.52 mV) on VDD and 0.42% (2.66 mV) on VSS. Power by origin (``make DERIVATIVE=rf
power-origin``) splits the macro clock pins by port: 2.77 mW, 2.39 mW on
the read clocks and 0.38 mW on the write clocks, where the low-power
version's single gated clocks draw 2.77 mW. The clock tree draws 3.25 mW
(low-power 2.96 mW) and the registers 5.54 mW (5.60 mW).

``make DERIVATIVE=rf peak-supply`` on the same layout:

.. code-block:: text

   Workload: VDD 3.61 mV, VSS 2.81 mV (the project's solver)
   Every macro clock running: 137.8 mW, 126.6 mW of it in the macros
   VDD: worst static drop 18.47 mV, 2.93% of 0.63 V
   VSS: worst static drop 11.77 mV, 1.87% of 0.63 V

Scaled by sign-off's drop over the solver's at the workload, the peak is
about 12.9 mV (2.05%) on VDD and 11.2 mV (1.77%) on VSS, against the
low-power version's 14.46 mV and 12.86 mV at 98.7 mW (run r34).

3. Clocks, gates and hold
=========================

The clock report, keyed by pin, lists all 40 macro clock pins. At SS the
flops' mean insertion is 257.8 ps and the macro clock pins' 263.1 ps; the
pins' slew is at most 42.3 ps at TT and the flops' 31.5 ps; the port
registers lie within 18.6 ps of their mean at SS (low-power 17.4 ps).
``make DERIVATIVE=rf sram-gates`` gives the gates' enables at least 222.9
ps of clock-gating setup at SS (low-power 215.6 ps) and 133.4 ps of hold at
FF (136.9 ps), and no pin more than 13.9 ps from the pins' mean.

``make DERIVATIVE=rf hold-classes`` counts 1,695 hold buffers of 124.6 um2,
against the low-power version's 1,672 of 123.2 um2:

=============================  ======
Class                          Buffers
=============================  ======
West inputs                    446
Register D inputs              529
Scan inputs                    344
North inputs                   149
Queue macro write data         110
Page-TLB macro write data      80
=============================  ======

4. Area and project checks
==========================

The area report gives 1,628 tie cells, 1,218 of them TIEHI, where the
low-power version has 194: the write masks take 1,024. The version has 301
clock gates against 285. Each of the version's own checks passed on the
layout: scan shift (17 chains, 12,976 flops), reset from X on the RTL and
the netlist, the floorplan check (1,824 spares, 2.90%, every 25 um square
holding its set), the views, the abstract against A0's (727 pins, the
obstructions of all 12 layers the same) and the A1 nets (at least 248.9 ps
at SS against 150 ps).

``make DERIVATIVE=rf views-models-report`` compares the version's three
models with the low-power version's. About 4,000 tables of each corner
differ by more than 3 ps (4,040 at SS, 3,936 at TT, 3,811 at FF), up to
398 ps, on the output transitions of ``trim_vl`` and ``trim_tag``. The
cause is the version's own placement and buffering of the port cells.

5. Memory
=========

The run was wrapped by ``scripts/peak_memory.py``. Its processes peaked at
15.0 GB resident, 364 seconds into the 42-minute run with 5 jobs. Three
such runs started together would need about 45 GB of the machine's 47 GB,
so ``make signoff`` now runs two at a time with six jobs each.
