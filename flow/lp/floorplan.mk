# ---------------------------------------------------------------------------
# floorplan.mk    Low-power version: starting utilization
# ---------------------------------------------------------------------------

# The version takes A0's outline and pins (flow/floorplan.mk), so that it
# drops into A0's place in the chip.

# The specification's starting utilization for this version. A0's core
# gives 51.9% with this netlist; the floorplan prints the core that 53%
# would derive, and the floorplan check holds the placed design to 53%.
export CORE_UTILIZATION_FREE = 53
