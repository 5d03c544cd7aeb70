# ---------------------------------------------------------------------------
# scan_reorder.tcl    Scan chain order by clock leaf after the tree
# ---------------------------------------------------------------------------

# Each chain keeps its flops and is walked again leaf by leaf. Neighbours on
# one leaf share the whole clock path but its last wire, so the derates of
# the tree cancel on their shift path and it needs no hold cells. Leaves,
# and the flops within a leaf, follow the nearest one still left.

set block [ord::get_db_block]

proc port_location {bterm} {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "port [$bterm getName] is not placed"
}

proc nearest {items x y} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
        lassign $item ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# Removes a net that nothing reads any more, with the buffer or inverter
# that drives it and, in turn, what only that cell read.
proc drop_unread {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else return
    }
    if {$driver eq ""} return
    set inst [$driver getInst]
    if {![repeater $inst]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs { drop_unread $input }
}

# Buffers and inverters of any name: one signal input, one output
proc repeater {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} { incr outputs } elseif {[$iterm isInputSignal]} { incr inputs }
    }
    expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}
}

# The scan flops whose SI a net reaches, through buffers and inverters
proc next_flops {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend flops $inst
        } elseif {[repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend flops {*}[next_flops [$out getNet]]
                }
            }
        }
    }
    return $flops
}

# Input pins of the buffers and inverters from a net to a port, or
# {} if there is no such way; "port" alone if the net holds the port.
proc port_path {net port depth} {
    foreach bterm [$net getBTerms] {
        if {$bterm eq $port} { return port }
    }
    if {$depth > 8} { return {} }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![repeater $inst]} continue
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            set rest [port_path [$out getNet] $port [expr {$depth + 1}]]
            if {[llength $rest]} { return [list $iterm {*}$rest] }
        }
    }
    return {}
}

# The pin where the way to the output leaves the shared wiring: the port,
# or the input of the first cell from which the way carries nothing else.
proc tail_pin {net port} {
    set path [port_path $net $port 0]
    if {![llength $path]} { return "" }
    set tail $port
    foreach iterm [lreverse [lrange $path 0 end-1]] {
        set out ""
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isOutputSignal]} { set out [$pin getNet] }
        }
        if {[llength [$out getITerms]] + [llength [$out getBTerms]] > 2} break
        set tail $iterm
    }
    return $tail
}

# The clock port that reaches a clock pin, through buffers, inverters and
# clock gates (the same walk as in scan_stitch.tcl)
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set iterm $input }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }

set moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]

    # Members in their present order. The port buffers stay: the chain
    # starts on the net behind the input's buffer and ends on the pin that
    # leads to the output.
    set members {}
    set net [$input getNet]
    while {[llength [set following [next_flops $net]]]} {
        if {[llength $following] > 1} {
            error "scan chain $chain forks after [llength $members] flops"
        }
        set flop [lindex $following 0]
        lappend members $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {![llength $members]} {
        error "scan chain $chain has no flops"
    }
    set tail [tail_pin $net $output]
    if {$tail eq ""} {
        error "scan chain $chain ends after [llength $members] flops at [$net getName], not at its output"
    }

    # Leaves with their flops and centres, by clock domain. A chain that
    # holds two domains keeps them in the order it has, so that it crosses
    # from one to the other once.
    set domains {}
    set leaves_of {}
    foreach flop $members {
        set leaf [[$flop findITerm CLK] getNet]
        set domain [clock_port [$flop findITerm CLK]]
        dict set domains $domain $leaf 1
        dict lappend leaves_of $leaf [list {*}[$flop getLocation] $flop]
    }

    # Leaf after leaf, from the input port on
    lassign [port_location $input] x y
    set order {}
    dict for {domain leaf_set} $domains {
        set groups {}
        foreach leaf [dict keys $leaf_set] {
            set flops [dict get $leaves_of $leaf]
            set sx 0
            set sy 0
            foreach flop $flops {
                incr sx [lindex $flop 0]
                incr sy [lindex $flop 1]
            }
            lappend groups [list [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}] $flops]
        }
        while {[llength $groups]} {
            set index [nearest $groups $x $y]
            set flops [lindex $groups $index 2]
            set groups [lreplace $groups $index $index]
            while {[llength $flops]} {
                set next [nearest $flops $x $y]
                lassign [lindex $flops $next] x y flop
                lappend order $flop
                set flops [lreplace $flops $next $next]
            }
        }
    }
    set leaves $leaves_of

    # Rewire the shift path in the new order
    set previous [[[lindex $members 0] findITerm SI] getNet]
    set unread {}
    foreach flop $order {
        set si [$flop findITerm SI]
        if {[$si getNet] ne $previous} {
            lappend unread [$si getNet]
            $si disconnect
            $si connect $previous
            incr moved
        }
        set previous [[$flop findITerm QN] getNet]
    }
    if {[$tail getNet] ne $previous} {
        lappend unread [$tail getNet]
        $tail disconnect
        $tail connect $previous
    }
    foreach net [lsort -unique $unread] { drop_unread $net }
    puts "Scan chain $chain: [llength $order] flops on [dict size $leaves] clock leaves in [dict size $domains] clock domains"
}
puts "Scan: $moved shift inputs rewired in clock leaf order"
