# ---------------------------------------------------------------------------
# global_route_pre.tcl    Hold margin of the repair after global routing
# ---------------------------------------------------------------------------

# The repair after the tree keeps 5 ps of hold in hand. With the same margin
# again, the repair after global routing pads some 1,650 ends that meet by
# 5 to 20 ps. It keeps 1 ps here, for the step from global routes to
# extracted wires, which took up to 1.4 ps off an SRAM data pin.
set ::env(HOLD_SLACK_MARGIN) 1

# A derivative may estimate every wire from the extraction rules instead.
if {[info exists ::env(ESTIMATE_RULES_TCL)]} {
    source $::env(ESTIMATE_RULES_TCL)
}

# A derivative may leave hold to the repair on the extracted wires alone
# (GRT_HOLD_REPAIR = 0). The repair here pads ends that meet, since it
# takes the wires a little worse, and on the extracted wires most of those
# buffers are not needed. The margin then lies below any slack.
if {[info exists ::env(GRT_HOLD_REPAIR)] && !$::env(GRT_HOLD_REPAIR)} {
    set ::env(HOLD_SLACK_MARGIN) -1000
}
