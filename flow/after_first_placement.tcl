# ---------------------------------------------------------------------------
# after_first_placement.tcl    Spares and scan chains on the rough placement
# ---------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/spares.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
