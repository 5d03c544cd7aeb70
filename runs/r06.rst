..
   ---------------------------------------------------------------------------
   r06.rst    First full sign-off of A0
   ---------------------------------------------------------------------------

==================================
r06: first full sign-off of A0
==================================

The layout of 18:45 (RTL of commit afc8afb, 11 lanes) went through the whole
sign-off (31 minutes, eight cores). The flow figures were: placement WNS
+47.0 ps, global route WNS +23.1 ps with hold +4.2 ps and seven overflowing
gcell edges of one track each on M4 and M6, and no router violation; 61,646
cells and 9,850 um2 of standard cells.

Twenty-one checks passed, among them equivalence, the RTL proof, crossings,
routing, DRC, LVS, power (98.7 mW, 87.9 mW of it in the macros) and IR drop
(2.07%, 13.0 mV). Setup slack was +51.5 ps at SS. The failures were:

* ``slack``: hold -2.3 ps at FF, one endpoint, from ``u_walker_if.vpn_q[24]``
  to a tag macro's write data.
* ``clocks``: port skew 79.9 ps against 55.6 ps at
  ``u_rst_core/port_sync[3]``, whose leaf the tree builder put 104 ps late.
* ``structure``: ``trim_vl[8]`` constant and ``axi_a*addr[1:0]`` unread,
  both by the interface; they were listed with their reasons.
* ``bench``, ``gatesim``, ``coverage``, ``mutants``: the testbench runs
  ``core_reset`` and ``directed`` failed (the bench of that time, since
  corrected, and review case V3), and ``flush`` failed on the RTL as Yosys
  reads it.

The flow changes that followed: sinks of clock leaves more than 40 ps off the
mean are moved onto the nearest leaf behind the same gate, and hold is
repaired once more on the extracted routed design before fill.
