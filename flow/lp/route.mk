# ---------------------------------------------------------------------------
# route.mk    Low-power version: hold repair on extracted wires
# ---------------------------------------------------------------------------

# As in the compact derivative, hold is repaired after the tree and then on
# the extracted, routed wires only.
export GRT_HOLD_REPAIR = 0
