# ---------------------------------------------------------------------------
# macro_moved.tcl    A macro turned and pushed past the core
# ---------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setLocation -5000 -5000
        break
    }
}
