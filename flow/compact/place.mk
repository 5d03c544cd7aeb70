# ---------------------------------------------------------------------------
# place.mk    Compact derivative: placement density
# ---------------------------------------------------------------------------

# The logic fills 62.7% of the free core at the floorplan, and the placer
# takes no target below 0.65 for it; timing and routability raise it later.
export PLACE_DENSITY = 0.65
