# ---------------------------------------------------------------------------
# route.mk    Compact derivative: hold repair on extracted wires
# ---------------------------------------------------------------------------

# Hold is repaired after the tree and then on the extracted, routed wires
# only. The repair after global routing would pad ends that meet.
export GRT_HOLD_REPAIR = 0
