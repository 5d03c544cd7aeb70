# ---------------------------------------------------------------------------
# equivalence_netlist.tcl    Placed netlist without scan outputs or taps
# ---------------------------------------------------------------------------

# The RTL ties the scan outputs low and the layout drives them from the
# chains, so the equivalence check compares the design without them.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(VERILOG_FILE)
