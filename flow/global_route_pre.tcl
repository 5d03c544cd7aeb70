# ---------------------------------------------------------------------------
# global_route_pre.tcl    Hold margin of the repair after global routing
# ---------------------------------------------------------------------------

# The repair after the tree keeps 5 ps of hold in hand. With the same margin
# again, the repair after global routing pads some 1,650 ends that meet by
# 5 to 20 ps. It keeps 1 ps here, for the step from global routes to
# extracted wires, which took up to 1.4 ps off an SRAM data pin.
set ::env(HOLD_SLACK_MARGIN) 1
