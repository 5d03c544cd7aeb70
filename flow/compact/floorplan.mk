# ---------------------------------------------------------------------------
# floorplan.mk    Compact derivative: outline, pins and macro channels
# ---------------------------------------------------------------------------

# Each side of A0's die times the square root of 0.88, on the row and site
# grid: core 245.862 x 98.28 um in a die of 248.022 x 100.44 um (24,911.3
# um2, 87.9% of A0's 28,339.3 um2)
export FROZEN_CORE   = 245.862 98.28

# The starting utilization that this die gives: the floorplan prints the
# core that it would derive, and the floorplan check holds the placed
# design to it.
export CORE_UTILIZATION_FREE = 63
