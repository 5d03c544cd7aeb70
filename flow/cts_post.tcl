# ---------------------------------------------------------------------------
# cts_post.tcl    SRAM clocks onto the tree, constraints again, repair
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# Each SRAM clock pin joins the leaf net of the nearest flop that was on
# the same clock net before the tree.
foreach entry $::sram_clock_pins {
    lassign $entry iterm old_name
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 0
    foreach inst [dict get $::leaf_candidates $old_name] {
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [[$inst findITerm CLK] getNet]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no flop shares the clock of [[$iterm getInst] getName]"
    }
    $iterm connect $best
}

# ---------------------------------------------------------------------------
# Constraints behind the tree, repair
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
