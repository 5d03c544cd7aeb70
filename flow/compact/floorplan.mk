# ---------------------------------------------------------------------------
# floorplan.mk    Compact derivative: outline, pins and macro channels
# ---------------------------------------------------------------------------

# Core 239.544 x 94.23 um in a die of 241.704 x 96.39 um (23,297.8 um2)
export FROZEN_CORE   = 239.544 94.23

# A0's pins in A0's order along each edge, scaled to the new edges
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins_scaled.tcl

# The starting utilization that this die gives: the floorplan prints the
# core that it would derive, and the floorplan check holds the placed
# design to it.
export CORE_UTILIZATION_FREE = 63
