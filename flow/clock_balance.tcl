# ---------------------------------------------------------------------------
# clock_balance.tcl    AXI tree and late leaves evened out after the tree
# ---------------------------------------------------------------------------

# Both clocks come from one source and every path between them is timed,
# but the tree builder may leave the small AXI tree some 150 ps ahead of
# the core tree. Each path from the AXI side into the core then needs that
# much delay for hold. Buffers in front of the AXI tree's root take up the
# difference at the slow corner, one at a time, until the next would
# overshoot.

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Register clock pins behind a port, through the tree's buffers and gates
proc clock_sinks {port} {
    set sinks {}
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match ICG* $master]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend queue [$pin getNet] }
                }
            } elseif {![[$inst getMaster] isBlock]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc latency {iterm} {
    set name "[string map {\\ \\\\} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    get_property [get_pins $name] arrival_max_rise
}

proc mean_latency {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [latency $iterm]}]
    }
    expr {$sum / [llength $iterms]}
}

set core_sinks [clock_sinks clk]
set axi_sinks  [clock_sinks axi_clk]
set target [mean_latency $core_sinks]
set latency [mean_latency $axi_sinks]
puts [format "Clock balance: core %.1f, AXI %.1f" $target $latency]

set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set root [[$block findBTerm axi_clk] getNet]
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} { lassign [[$iterm getInst] getLocation] x y }
}
set count 0
while {$count < 20} {
    # Move every load of the port net behind one more buffer
    set buffer [odb::dbInst_create $block $master axi_clk_delay_$count]
    set net [odb::dbNet_create $block axi_clk_delayed_$count]
    $net setSigType CLOCK
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} { $pin connect $root }
        if {[$pin isOutputSignal]} { $pin connect $net }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement

    set latency_after [mean_latency $axi_sinks]
    if {abs($target - $latency_after) >= abs($target - $latency)} {
        # One buffer too many: take it back
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
                $iterm disconnect
                $iterm connect $root
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        estimate_parasitics -placement
        break
    }
    set latency $latency_after
    incr count
}
puts [format "Clock balance: %d buffers ahead of the AXI tree, AXI %.1f against core %.1f" $count $latency $target]

# ---------------------------------------------------------------------------
# Late leaves of the core tree
# ---------------------------------------------------------------------------

# The tree builder may also delay a leaf on purpose, by 100 ps one time for
# the reset synchronizer's flops, whose port gates then fall outside
# sign-off's window of 5% of the period around the mean arrival. The sinks
# of a leaf more than 40 ps off the mean join the nearest leaf that is not.
# A sink moves only to a leaf behind the same clock gate, or the same port.
proc gate_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return port }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} { return $driver }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}

set leaves {}
foreach iterm $core_sinks {
    dict lappend leaves [$iterm getNet] [list $iterm [latency $iterm]]
}
set late {}
set kept {}
dict for {leaf entries} $leaves {
    set sum 0.0
    foreach entry $entries { set sum [expr {$sum + [lindex $entry 1]}] }
    if {abs($sum / [llength $entries] - $target) > 40} {
        dict set late $leaf $entries
    } else {
        set gate [gate_of $leaf]
        foreach entry $entries { dict lappend kept $gate [lindex $entry 0] }
    }
}
set moved 0
dict for {leaf entries} $late {
    set gate [gate_of $leaf]
    if {![dict exists $kept $gate]} continue
    foreach entry $entries {
        set iterm [lindex $entry 0]
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        set best_distance 0
        foreach other [dict get $kept $gate] {
            lassign [[$other getInst] getLocation] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        set net [$best getNet]
        $iterm disconnect
        $iterm connect $net
        incr moved
    }

    # The leaf's buffer drives nothing now.
    set loads 0
    set driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {!$loads && $driver ne ""} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf
    }
}
estimate_parasitics -placement
puts [format "Clock balance: %d sinks of %d leaves more than 40 ps off the mean moved to the nearest other leaf" \
    $moved [dict size $late]]
