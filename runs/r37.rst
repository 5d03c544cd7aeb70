..
   ---------------------------------------------------------------------------
   r37.rst    Low-power version: A1 stepping and its sign-off
   ---------------------------------------------------------------------------

====================================================
r37: A1 stepping of the low-power version, vtu_lp_a1
====================================================

The low-power version's released layout (final DEF 8aea3f04..., that of
runs r34 and r35, rebuilt from the build inputs of 25dfe15) was the
starting point. ``make DERIVATIVE=lp THREADS=4 a1-synth a1-eco a1-gds
a1-views``, with ``A0_FINAL`` naming the version's routed database, took
three minutes from the A1 sources to the views (01:01 to 01:04). The
version's copies of the RTL took A1's change through their listed changes,
which left the top level's copy one connection (``force_miss``) away from
the version's and the other four copies equal to the version's.

1. The change
=============

A1's script, unchanged, found the registers and spares by query on the
version's database and chose, for each gate, the nearest free spare of
its type:

.. code-block:: text

   Force miss, port 0: spare_198_nand2, 3.5 um from _096689_; _096689_/B moves from _028745_; inputs _028746_ and _010881_
   Force miss, port 1: spare_163_nand2, 4.7 um from _098503_; _098503_/B moves from _028285_; inputs _028286_ and _010881_
   Device trim: spare_121_inv, 2.6 um from u_seg_former.u_check.device_trim_en$_DFF_P_; D moves from net8209

In A0 port 1's hit gate takes the lookup valid as it is and gets an AO22;
in the version both ports take it inverted and get a NAND2. The detailed
router repaired the changed nets with 0 violations. ``make DERIVATIVE=lp
a1-reports`` lists the eleven changed nets (``build/vtu_lp_a1/reports/
a1_changes.txt``):

.. code-block:: text

   net                    pins removed        pins added                           base um respin um  slack ps
   _010881_               -                   spare_163_nand2/B spare_198_nand2/B      9.0      79.5     512.8
   _028286_               -                   spare_163_nand2/A                        0.7      56.3     392.1
   _028746_               -                   spare_198_nand2/A                        0.9      54.2     401.4
   a1_force_miss_valid_0  -                   _096689_/B spare_198_nand2/Y             new       5.0     401.4
   a1_force_miss_valid_1  -                   _098503_/B spare_163_nand2/Y             new       6.2     392.1
   a1_device_trim_en      -                   spare_121_inv/Y ...device_trim_en/D      new       3.0 not timed
   (the two moved inputs' old nets, the two spares' tie nets and the
   trim enable's old tie net lose pins)

   Spares per 25 um square, ties not counted: 38 squares, 2040 spares, 3 used
     left per square: at least 9, at most 96
   spare_121_inv      (6, 1)   75 of 76 left   device-trim enable
   spare_163_nand2    (8, 1)   89 of 90 left   force miss port 1
   spare_198_nand2    (8, 2)   65 of 66 left   force miss port 0

The slack is the change's own, at SS on the flow's extraction; the same
nets had at least 428.4 ps in the version before the change.

2. Sign-off
===========

``signoff run signoff/vtu_lp_a1.toml --record`` passed in 59 minutes,
beside two other runs, and wrote the stepping's row of
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 393 s
   figures: ... synth_cells=53329 cell_area_um2=10107 wire_length_um=5.5833e+05 power_mw=43.062
            setup_slack_ns=0.041534 hold_slack_ns=0.006134 ...
   SIGNOFF PASS vtu_lp_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check against the version's DEF found 0 changes in placement,
base layers, clock tree (the SRAM clock gates included), pins, outline and
ports. Against the version's sign-off run of r35, every slack is within
0.4 ps: setup +41.5 ps at SS, hold +6.1 ps at FF and +25.2 ps at SS, in
both modes. Power is 43.06 mW, IR drop 0.52% on VDD and 0.68% on VSS, port
skew 17.4 ps at SS and clock-pin slew 38.3 ps at TT, all as the version's.
The bench ran A1's test in place of the last random run and gave A1's
figures (12, 15, 0, 0, 9,933 cycles); the equivalence checks proved the
ECO netlist against the A1 synthesis and that against the RTL.

3. Project checks and reports
=============================

Each ran on the work-tree build of the stepping:

======================================================================  ==================================================
Check                                                                   Result
======================================================================  ==================================================
``make DERIVATIVE=lp a1-layers``                                        0 of 19 layers below V1 differ; 12 of 21 from V1
                                                                        up, as in A1
``check-scan`` on the stepping's netlist                                17 chains, 807 or 808 flops and AXI 86, 13,012
                                                                        flops shift; no spare flop is used
``check-xprop`` on its RTL and netlist                                  no output unknown after reset
``check-views`` on its views                                            pass, every arc within the tolerances
``check-views-a1`` against the version's views                          abstract equal, 4,399 tables a corner within
                                                                        0.44 ps, 6 instances changed, all spares or
                                                                        their loads
``clock-report``, ``hold-classes``                                      as the version's to 0.1 ps; 1,672 hold buffers
``power-origin``, ``peak-supply``                                       as the version's to 0.01 mW; 98.73 mW at the
                                                                        peak, 18.45 and 11.79 mV by the project's solver
======================================================================  ==================================================

``check-xprop`` on A1's RTL and netlist (``build/vtu_a1``), which had not
been run before, also found no output unknown after reset.

4. Release bars
===============

``signoff run signoff/vtu_lp_a1.toml --release`` then passed on the same
build in 56 minutes, beside two other runs, with its record check
comparing every figure with the row that the first run wrote:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 423 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vtu_lp_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
