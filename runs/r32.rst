..
   ---------------------------------------------------------------------------
   r32.rst    A0's workload power by origin and its SRAM enables
   ---------------------------------------------------------------------------

============================================================
r32: A0's workload power by origin, and its SRAM enables
============================================================

A low-power version of the block must draw at most 55 mW at the workload,
where A0 draws 98.7 mW, so A0's released layout was measured. The build is
``build/vtu``, whose final DEF equals that of release 1.0's build inputs
byte for byte. ``signoff run signoff/vtu.toml --only power,ir`` ran the
workload on its final netlist and gave the power table of each instance
and the activity of each pin (23 minutes, most of it the power and drop
steps on one thread):

.. code-block:: text

   PASS  power        4 of 4 items passed, 581 s
   PASS  ir           2 of 2 items passed, 797 s
   figures: power_mw=98.747

Three new reports read that run and the layout: ``make power-origin``
(``scripts/power_origin.py``), ``make sram-gates`` (``flow/sram_gates.tcl``)
and ``make peak-supply`` (``flow/peak_supply.tcl``), all in
``scripts/reports.mk``. The first fails on an instance table with a value
that is not a number (``make power-origin-case``).

1. Power by origin
==================

Macro clock-pin power is each clock pin's edges in the run times the
Liberty energy of an edge, 1.345 pJ rising and falling. The table adds up
to the sign-off figure.

====================  =======  =====
Origin                mW       Share
====================  =======  =====
Macro clock pins      58.11    58.8%
Macro other pins      0.02     0.0%
Macro leakage         2.58     2.6%
Macro fixed power     27.20    27.5%
Clock tree            3.43     3.5%
Registers             5.57     5.6%
Logic                 1.47     1.5%
Hold buffers          0.02     0.0%
Spare cells           0.11     0.1%
Cell leakage          0.23     0.2%
Sum                   98.75
====================  =======  =====

Each of the 24 clock pins draws 2.421 mW, since every pin sees every edge
of ``clk``. By unit, the page TLB's macros take 64.82 mW and the queue's
23.09 mW. The registers of the page detector (1.76 mW), the sequencer
(0.94 mW) and the segment former (0.88 mW) lead the standard cells. The
synthesized gates carry no unit name, so logic is not split by unit.

2. SRAM enables
===============

The enabled share is the share of the run's time in which the port's
enable is high, which is the share of cycles, since the enables change
only after clock edges in the run.

==================================  ==========
Port                                Enabled
==================================  ==========
Page-TLB data and tag, even bank    5.27% to 5.28%
Page-TLB data and tag, odd bank     5.27% to 5.28%
Queue read clock, 4 macros          3.77%
Queue write clock, 4 macros         3.77%
==================================  ==========

The workload runs no flush walk, so each tag macro is enabled exactly as
its data macro is. A fill writes a way in 0.04% to 0.05% of the cycles.
The range stage's valid register is high in 84.2% of the cycles.

At SS the enables reach the macro pins with 241.7 ps of setup slack or
more, the worst from the walker's fill register through the victim select
into a tag macro's ``ce_in``, and the lookup enable from the range TLB's
registered hit has 485.3 ps at the tag macros. At FF the least hold slack
at an enable is 37.1 ps. The macro clock pins arrive 12.2 ps to 57.2 ps
after the mean arrival of all the core clock's flops (353.8 ps at SS).

3. Drop at the peak
===================

``make peak-supply`` recomputes the power of each instance from the run's
activity, adds the fixed macro power, and solves each rail fed along its
M8 pin shapes. On A0 it gives the workload and, with every SRAM clock
pin at the clock's activity and every enable high, the peak:

.. code-block:: text

   Workload: 98.88 mW, 87.91 mW of it in the SRAMs
   VDD: worst static drop 18.48 mV, 2.93% of 0.63 V
   VSS: worst static drop 11.77 mV, 1.87% of 0.63 V
   Every SRAM clocked: 98.86 mW, 87.89 mW of it in the SRAMs

The power agrees with the sign-off figure within 0.2%, and A0's peak equals
its workload, since its SRAM clocks run free. The drops do not agree with
sign-off's 2.06% (VDD) and 2.04% (VSS): the report takes the layers'
resistances from the database, and sign-off takes the kit's. Its absolute
drop is therefore not used. Only its ratio of peak to workload drop, on one
layout, scales sign-off's workload figure to the peak.

4. Outcome
==========

The macro clock pins are 58.8% of A0's power and are enabled in 3.8% to
5.3% of the cycles, so a clock gate on each, with its port's own enable,
is the plan's first item (design specification, section 10). The standard
cells take 10.8 mW in all and get no item of their own.
