# ---------------------------------------------------------------------------
# route_hold.tcl    Hold repair on the extracted, routed design
# ---------------------------------------------------------------------------

# Global routes read the write data into the page TLB macros a few ps slower
# than the extracted wires do, and sign-off found up to 2.3 ps of hold miss
# at such SRAM data pins. The routed design is extracted and hold repaired
# with delay cells; the nets that the repair changed lose their wires and
# are routed again.

set block [ord::get_db_block]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef $::env(RESULTS_DIR)/5_2_route.spef

# The pins of a net with the places of their cells
proc net_state {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    lsort $pins
}

set before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_state $net]
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

global_route -start_incremental
unset_dont_use $::env(DELAY_CELLS)
# The 1 GHz grade keeps more hold in hand here (ROUTED_HOLD_MARGIN), for
# the flat timing of the chip, which reads hold a few ps worse.
set routed_hold_margin [expr {[info exists ::env(ROUTED_HOLD_MARGIN)] ? $::env(ROUTED_HOLD_MARGIN) : 1}]
repair_timing -hold -setup_margin 0 -hold_margin $routed_hold_margin -verbose
set_dont_use $::env(DELAY_CELLS)
detailed_placement

# A net that the repair changed can reach here without its wires already,
# so the count takes every changed or new net, with or without them.
set changed 0
set added 0
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] eq [net_state $net]} {
        continue
    } else {
        incr changed
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    } else {
        incr unwired
    }
}
puts "Hold repair on routed wires: [expr {$changed + $added}] nets to route again ($changed changed, $added new), $unwired of them already without wires"
global_route -end_incremental

# ---------------------------------------------------------------------------
# Routes of the changed nets
# ---------------------------------------------------------------------------

detailed_route \
    -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
