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
# sign-off's window of 5% of the period around the mean arrival. A leaf
# also runs late when SRAM clock buffers load its parent. Each leaf more
# than 40 ps off the mean is fed instead from the parent of the nearest
# leaf that is not, behind the same clock gate or the same port.
#
# The leaf keeps its own sinks. Moved onto the other leaf, they can load it
# far past the tree's cluster limits (six leaves of the west input register
# made one buffer drive 86 clock pins over 33 um, at 66 ps of slew).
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

# Buffer input pin of a leaf, or nothing where a gate or the port drives it
proc leaf_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { return "" }
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isInputSignal]} { return $pin }
        }
    }
    return ""
}

proc mean_of {entries} {
    set sum 0.0
    foreach entry $entries { set sum [expr {$sum + [lindex $entry 1]}] }
    expr {$sum / [llength $entries]}
}

set leaves {}
foreach iterm $core_sinks {
    dict lappend leaves [$iterm getNet] [list $iterm [latency $iterm]]
}
set late {}
set kept {}
dict for {leaf entries} $leaves {
    if {abs([mean_of $entries] - $target) > 40} {
        dict set late $leaf $entries
    } elseif {[leaf_input $leaf] ne ""} {
        dict lappend kept [gate_of $leaf] $leaf
    }
}

set moved {}
dict for {leaf entries} $late {
    set input [leaf_input $leaf]
    set gate [gate_of $leaf]
    if {$input eq "" || ![dict exists $kept $gate]} continue
    set old [$input getNet]
    lassign [[$input getInst] getLocation] x y
    set best ""
    set best_distance 0
    foreach other [dict get $kept $gate] {
        if {[[leaf_input $other] getNet] eq $old} continue
        lassign [[[leaf_input $other] getInst] getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} continue
    $input disconnect
    $input connect [[leaf_input $best] getNet]
    lappend moved $leaf

    # Buffers that drive nothing now
    while {[llength [$old getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set next ""
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} { set next [$pin getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        if {$next eq "" || $next eq "NULL"} break
        set old $next
    }
}
estimate_parasitics -placement

set worst 0.0
foreach leaf $moved {
    set sinks [lmap entry [dict get $late $leaf] { lindex $entry 0 }]
    set worst [expr {max($worst, abs([mean_latency $sinks] - $target))}]
}
puts [format "Clock balance: %d of %d leaves more than 40 ps off the mean fed from the parent of the nearest other leaf, now at most %.1f ps off" \
    [llength $moved] [dict size $late] $worst]
