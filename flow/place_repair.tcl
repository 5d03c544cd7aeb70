# ---------------------------------------------------------------------------
# place_repair.tcl    Setup repair on the placement, ideal clocks
# ---------------------------------------------------------------------------

# The stock flow sizes for slew and load alone until the tree stands. The
# scan flops come in at the plain flops' drives, so first stages such as
# the range TLB's VPN copies would reach the tree short by 150 ps or more.
estimate_parasitics -placement
repair_timing_helper -setup
