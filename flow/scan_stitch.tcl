# ---------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains by location
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# The clock port that reaches a clock pin, through buffers, inverters and
# clock gates.
proc clock_source {iterm} {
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

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Removes a net that nothing reads any more, with the tie or buffer that
# drives it and, in turn, what only that driver read.
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else return
    }
    set inputs {}
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} return
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs { remove_unread $input }
}

# ---------------------------------------------------------------------------
# Scan flops by clock domain
# ---------------------------------------------------------------------------

set domains {clk {} axi_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $source]} {
        error "scan flop [$inst getName] is clocked from '$source'"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $source [list $x $y $inst]
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

# Flops of one clock net, gated or not, from the south of the strip to the
# north, the nets in the order of their centres. Neighbours on one net end
# up on nearby leaves of the tree, which keeps the skew on the shift path
# small until the chains are walked again leaf by leaf after the tree.
proc by_clock_net {flops} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [[[lindex $flop 2] findITerm CLK] getNet] $flop
    }
    set centres {}
    dict for {net members} $groups {
        set sum 0
        foreach member $members { incr sum [lindex $member 1] }
        lappend centres [list [expr {$sum / [llength $members]}] $net]
    }
    set order {}
    foreach centre [lsort -integer -index 0 $centres] {
        lappend order {*}[lsort -integer -index 1 [dict get $groups [lindex $centre 1]]]
    }
    return $order
}

# Chains of equal count. Core flops are cut into strips from west to east.
# The AXI domain's flops fill only part of their chain, so that chain takes
# the core strip nearest to them first and its AXI flops after it. The one
# crossing on a shift path then runs from the core clock to the AXI clock,
# which come from one source and are timed together in both modes, so the
# flow's hold repair and the sign-off timing cover it like any other shift
# path.
proc stitch_all {core axi chain_count} {
    set limit $::env(SCAN_CHAIN_MAX)
    set total [expr {[llength $core] + [llength $axi]}]
    # An overfull chain is stitched all the same and left to the floorplan
    # check, so that the rest of the flow still runs.
    if {$total > $limit * $chain_count} {
        puts "Warning: $total flops do not fit in $chain_count chains of $limit"
    }
    set axi_chain [expr {$chain_count - 1}]
    set sizes {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lappend sizes [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
    }
    # The largest share goes to the mixed chain's place in the order, so
    # that the other chains stay as even as the count allows.
    set axi_size [lindex [lsort -integer -decreasing $sizes] 0]
    set axi_core [expr {$axi_size - [llength $axi]}]
    if {$axi_core < 0} { error "[llength $axi] AXI flops exceed one chain of $axi_size" }
    set sizes [lreplace $sizes [lsearch -exact $sizes $axi_size] [lsearch -exact $sizes $axi_size]]

    # The mixed chain's strip stands where the AXI flops' middle falls
    set core [lsort -integer -index 0 $core]
    set axi_x 0
    foreach flop $axi { incr axi_x [lindex $flop 0] }
    set axi_x [expr {[llength $axi] ? $axi_x / [llength $axi] : 0}]
    set west 0
    foreach flop $core { if {[lindex $flop 0] < $axi_x} { incr west } }
    set place 0
    set count 0
    foreach size $sizes {
        if {$count + $size / 2 > $west} break
        incr count $size
        incr place
    }

    set begin 0
    set chain 0
    for {set position 0} {$position < $chain_count} {incr position} {
        if {$position == $place} {
            set strip [by_clock_net [lrange $core $begin [expr {$begin + $axi_core - 1}]]]
            lappend strip {*}[by_clock_net $axi]
            incr begin $axi_core
            connect_chain $axi_chain $strip [llength $axi]
        } else {
            set size [lindex $sizes $chain]
            connect_chain $chain [by_clock_net [lrange $core $begin [expr {$begin + $size - 1}]]] 0
            incr begin $size
            incr chain
        }
    }
}

proc connect_chain {index strip axi_count} {
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $strip {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
            $output connect $previous
        }
    }

    # The chain output replaces the tie that held the port low.
    set port [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        remove_unread $old
    }
    $port connect $previous
    if {$axi_count} {
        puts "Scan chain $index: [llength $strip] flops, [expr {[llength $strip] - $axi_count}] core then $axi_count AXI"
    } else {
        puts "Scan chain $index: [llength $strip] flops"
    }
}

stitch_all [dict get $domains clk] [dict get $domains axi_clk] 17
