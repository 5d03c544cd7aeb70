# ---------------------------------------------------------------------------
# supply_open.tcl    One cell cut from its supply
# ---------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm VDD]
    if {![[$inst getMaster] isBlock] && $iterm ne "NULL"} {
        $iterm disconnect
        break
    }
}
