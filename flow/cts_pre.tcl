# ---------------------------------------------------------------------------
# cts_pre.tcl    Clock wires, SRAM and spare clock pins before the tree
# ---------------------------------------------------------------------------

# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's average over all layers.
set_wire_rc -clock -layer M5

# A derivative may estimate every wire from the extraction rules instead.
if {[info exists ::env(ESTIMATE_RULES_TCL)]} {
    source $::env(ESTIMATE_RULES_TCL)
}

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops. Their clock pins come off here and go back onto the
# register tree once it stands.
#
# A clock gate that drives SRAM clock pins alone stands in for the SRAM
# clock buffer: the gate comes off its clock net instead of the pins, and
# its own clock net gives the flops that the SRAM is kept level with.
proc sram_clock_gate {net} {
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gate [$iterm getInst] }
        } elseif {![[[$iterm getInst] getMaster] isBlock]} {
            return ""
        }
    }
    return $gate
}

set ::sram_clock_pins {}
set ::sram_clock_gates {}
set gate_inputs {}
set sram_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set gate [sram_clock_gate $net]
        if {$gate eq ""} {
            set name [$net getName]
            $iterm disconnect
        } elseif {[dict exists $gate_inputs [$gate getName]]} {
            error "clock gate [$gate getName] drives more than one SRAM clock pin"
        } else {
            set name [[[$gate findITerm CLK] getNet] getName]
            dict set gate_inputs [$gate getName] $name
            [$gate findITerm CLK] disconnect
            dict set ::sram_clock_gates [llength $::sram_clock_pins] $gate
        }
        lappend ::sram_clock_pins [list $iterm $name]
        dict set sram_nets $name 1
    }
}

# Flops on the same nets are the candidates to share a parent with an SRAM.
# Spare flops are not, since they leave the tree too, nor clock gates, whose
# clock pins sit a whole subtree ahead of the flops.
set ::leaf_candidates {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_sdfh$} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set name [[$clock getNet] getName]
    if {[dict exists $sram_nets $name]} { dict lappend ::leaf_candidates $name $inst }
}
puts "CTS: [llength $::sram_clock_pins] SRAM clock pins held back from the tree, [dict size $::sram_clock_gates] of them behind gates"

# ---------------------------------------------------------------------------
# Spare flops
# ---------------------------------------------------------------------------

# The spare flops hang on the leaves of the core clock's tree, next to
# their neighbours. Left on the clock port, they would be given leaves of
# their own, each spanning the spare grid.
set ::spare_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_sdfh$} [$inst getName]]} continue
    [$inst findITerm CLK] disconnect
    lappend ::spare_flops $inst
}

# The other flops of the core clock, found by their clock net before the
# tree: the port's own net and the outputs of the gates behind it.
set core_nets [dict create clk 1]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm CLK] getNet]
    if {$input ne "NULL" && [$input getName] eq "clk"} {
        dict set core_nets [[[$inst findITerm GCLK] getNet] getName] 1
    }
}
set ::core_flops {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    if {[dict exists $core_nets [[$clock getNet] getName]]} { lappend ::core_flops $inst }
}
puts "CTS: [llength $::spare_flops] spare flops held back from the tree"
