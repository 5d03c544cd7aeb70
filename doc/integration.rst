..
   ---------------------------------------------------------------------------
   integration.rst    Notes for the chip integration team
   ---------------------------------------------------------------------------

==================================
Quillwort-VTU integration notes
==================================

The Quillwort-VTU is delivered as one hard block, ``vtu``, placed once in
each core. These notes give what the chip team needs to place it, clock it,
power it and time it. Ports and registers are defined in the Quillwort-VTU
interface specification, and the design in the Quillwort-VTU design
specification.

1. Hand-off views
=================

Both steppings, A0 and A1, are delivered with the views below. They are
built by ``make views`` (A0) and ``make a1-views`` (A1) under
``build/vtu/views`` and ``build/vtu_a1/views``.

====================  ==============================================================
View                  Content
====================  ==============================================================
GDS                   Full layout, standard cells and SRAM abstracts merged
LEF                   Abstract with pins on their edges and obstructions to M7
Liberty               Timing models at the SS, TT and FF corners, one per corner
Netlist               Final Verilog netlist with scan chains and spare cells
SPEF                  Extracted parasitics, one per corner
SDC                   Constraints by mode (``func``, ``shift``)
Spare-cell map        Every spare cell with its type, place and clock leaf
====================  ==============================================================

2. Clocks and resets
====================

``clk`` (900 MHz) and ``axi_clk`` (450 MHz) must come from one source with
their rising edges aligned, because every path between them is timed as a
synchronous path. The block's timing views count from the mean clock arrival
at its registers, so the chip's clock tree should deliver both clocks to the
block's clock pins with equal latency.

``rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each is released
inside the block through its own synchronizer, so either may be asserted and
released at any time. Each reset alone affects only its domain, as the
interface specification states.

3. Port budgets
===============

Port delays are external delays counted from the mean clock arrival at the
block's registers, in mode ``func``. The table below gives them by edge.

==========  =======================  =========  =============  ==============
Prefix      Edge                     Clock      Input delay    Output delay
==========  =======================  =========  =============  ==============
``desc_``   West                     ``clk``    500 ps         450 ps
``trim_``   West                     ``clk``    500 ps         450 ps
``seg_``    East                     ``clk``    500 ps         450 ps
``ptw_``    North                    ``clk``    610 ps         610 ps
``axi_``    South                    axi_clk    1.1 ns         1.1 ns
``scan_``   South                    both       40% of period  40% of period
==========  =======================  =========  =============  ==============

Every input is assumed to be driven by ``BUFx2_ASAP7_75t_R`` and every output
to drive 5 fF. In mode ``shift`` both clocks run at 10 ns and every port has
40% of the period each way.

4. Power
========

The block's supply pins are its M8 straps, VDD and VSS. Static IR drop inside
the block stays within the specification's 3% per rail at SS (0.63 V), with
1.5 mW for each 128x64 macro and 0.8 mW for each 32x46 macro. The chip's grid
above M8 adds its own drop, so the chip budget must leave room for both.

5. Test
=======

Scan has 17 chains: ``scan_in[15:0]`` and ``scan_out[15:0]`` are the 16
chains of the core domain, and ``scan_in[16]`` and ``scan_out[16]`` the one of
the AXI domain. ASAP7's scan flop has only an inverted output, so a chain
inverts at every stage. ``scan_en`` is held at 1 for shift and 0 for capture
and functional mode. The chain lengths and orders are in the netlist.

6. Respin
=========

A1 changes only V1 and the layers above it. The same cells stand in the same
places, the clock tree is unchanged, and only spare cells and metal
connections change. A1 adds two functions, described in the design
specification, section 7.3: device-memory trimming in fault-only-first
operations, and ``CTRL[0]`` as a force-miss bit for the range TLB.
