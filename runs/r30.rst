..
   ---------------------------------------------------------------------------
   r30.rst    Compact derivative, closing build and sign-off
   ---------------------------------------------------------------------------

=======================================================
r30: the compact derivative's closing build, signed off
=======================================================

The committed settings of the derivative (``flow/compact/``, with the
target density of 0.65) were built with ``make DERIVATIVE=compact gds
views`` in ``build/vtu_compact``. The layout equals that of trial c10 of
run r29 byte for byte. It was signed off with ``signoff run
signoff/vtu_compact.toml --record``, which wrote the derivative's rows of
``runs/signoff.csv``, and the project's own checks and reports were run on
it.

The placer worked at its target of 0.65 against a minimum feasible
density of 0.677, and the placed design fills 65.8% of the free core.
Global routing left 63 edges over their adjusted capacity, each with free
tracks, and none short of tracks. The repair after the tree put in 620
hold buffers and left +18.1 ps of setup, and the repair after global
routing, with hold left out, ended at +11.2 ps. Detailed routing ended
with no violation. The hold repair on the extracted wires put in 419
buffers, and the nets that it changed were routed again from 16
violations to none. No violation was left, so no ECO was needed.

Sign-off passed every check:

.. code-block:: text

   SIGNOFF PASS vtu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.029243 hold_slack_ns=0.005992 power_mw=98.428 cell_area_um2=9864.3 die_area_um2=23297.8
   port_skew/func/SS/clk 0.01647 ns (at most 0.05555), u_queue.in_desc_q[52]$_DFF_P_/CLK at 0.2823, mean 0.2658
   drop/VDD 1.9848 % (at most 3); drop/VSS 2.2238 % (at most 3)
   slew/func/TT 35.631 ps (at most 60)

The project's checks on the same build gave the results below.

===========================================  ============================================================
Check or report                              Result
===========================================  ============================================================
``check-floorplan``                          PASS: 65.8% placed against 63 +- 3, spares 1,716 of 60,657
                                             placed instances (2.83%), 17 chains of at most 820
``check-scan`` on the final netlist          SCAN SHIFT PASS: 16 chains of 804 or 805 flops, AXI 86
``check-xprop`` on the final netlist         XPROP PASS
``check-views``                              PASS: 725 pins on A0's edges, M1 to M8 obstructed, every
                                             arc of the three models within 3 ps optimistic
``a1-slack``                                 PASS: force-miss nets +252.1 ps, the control bit +712.4 ps
``clock-report``                             mean insertion 267.6 ps at SS, SRAM pins 7.1 ps after the flops
``supply-report``                            98.4 mW; 1.98% on VDD, 2.22% on VSS
===========================================  ============================================================

The view check found no arc of the kind that the grade's open row lists:
at FF the model's setup arc of ``trim_ready`` is 0.05 ps below the
netlist's.

The table below sets the derivative against A0's released layout (run
r27), from ``make area-report`` and ``make hold-classes``.

==========================  ==========  ==========
Figure                      A0 (r27)    Compact
==========================  ==========  ==========
Die, um2                    26,481.9    23,297.8
Standard cells, um2         10,031.6    9,864.3
Routed fill of free core    56.1%       66.9%
Clock tree cells            1,089       855
Clock tree, um2             179.7       122.3
Repair and remapped, um2    408.7       413.6
Hold buffers                2,256       1,039
Hold buffers, um2           167.5       70.6
Hold on west inputs         276         193
Hold on north inputs        137         113
Hold on SRAM inputs         591         234
Hold on scan paths          596         227
Hold on register D pins     612         241
Setup at SS, ps             +60.5       +29.2
Hold at FF, ps              +5.4        +6.0
==========================  ==========  ==========

The west inputs still need their buffers at every end: the derated gap
between the mean arrival and the input register is 28 ps at FF. The
SRAM write data of the queue still needs buffers at 78 of its 126 ends,
since the macros ask 42.9 ps above their clock at FF on average and the write data
leaves a register next to them. The repair buffers did not fall: global
placement put 4,144 on high-fanout nets, against 3,892 in A0.

The routed hold repair's own count of nets to route again reads 0,
although it put in 419 buffers. The router routed the changed nets all
the same, and sign-off's routing and LVS checks pass, so the count in the
log is wrong and the layout is not; the script was not changed. The
typical corner was left out of the hold classes, and mode ``shift`` was
timed only by sign-off.
