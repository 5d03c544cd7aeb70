# ---------------------------------------------------------------------------
# cts_pre.tcl    Clock wires and SRAM clock pins before the tree
# ---------------------------------------------------------------------------

# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's average over all layers.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops. Their clock pins come off here and go back onto the
# register tree once it stands.
set ::sram_clock_pins {}
set sram_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::sram_clock_pins [list $iterm [$net getName]]
        dict set sram_nets [$net getName] 1
        $iterm disconnect
    }
}

# Flops on the same nets are the candidates to share a leaf with an SRAM.
set ::leaf_candidates {}
foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set name [[$clock getNet] getName]
    if {[dict exists $sram_nets $name]} { dict lappend ::leaf_candidates $name $inst }
}
puts "CTS: [llength $::sram_clock_pins] SRAM clock pins held back from the tree"
