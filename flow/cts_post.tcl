# ---------------------------------------------------------------------------
# cts_post.tcl    SRAM and spare clocks onto the tree, constraints, repair
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

proc nearest_inst {insts x y} {
    set best ""
    set best_distance 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# An SRAM clock pin loads a leaf as much as some forty flops, so each pin
# gets a buffer of its own beside it, a twin of a leaf buffer of the tree.
# It hangs on the leaf parent nearest to the pin, among the parents of the
# leaves of the flops that were on the same clock net; the leaf of the
# nearest flop can have its parent far away.
proc leaf_parents {flops} {
    set parents {}
    foreach flop $flops {
        set leaf [driver_of [[$flop findITerm CLK] getNet]]
        if {$leaf eq ""} continue
        foreach pin [[$leaf getInst] getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
            set net [$pin getNet]
            if {[dict exists $parents [$net getName]]} continue
            set driver [driver_of $net]
            if {$driver eq ""} continue
            lassign [[$driver getInst] getLocation] x y
            dict set parents [$net getName] [list $net $x $y [[$leaf getInst] getMaster]]
        }
    }
    return $parents
}

set index 0
set relays 0
set gates 0
set ::sram_clock_inputs {}
set parents_of {}
foreach entry $::sram_clock_pins {
    lassign $entry iterm old_name
    set macro [$iterm getInst]
    if {![dict exists $parents_of $old_name]} {
        dict set parents_of $old_name [leaf_parents [dict get $::leaf_candidates $old_name]]
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set input ""
    set best_distance 0
    dict for {name parent} [dict get $parents_of $old_name] {
        lassign $parent net x y master
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$input eq "" || $distance < $best_distance} {
            set input $net
            set leaf_master $master
            set best_distance $distance
        }
    }
    if {$input eq ""} {
        error "no leaf parent shares the clock of [$macro getName]"
    }

    # Relay buffers where the parent lies far (SRAM_RELAY_MAX, in um; the
    # 1 GHz grade sets it): evenly on the way from the parent to the pin,
    # so that no stage drives more than that distance.
    if {[info exists ::env(SRAM_RELAY_MAX)] && $::env(SRAM_RELAY_MAX) ne ""} {
        set dbu [$block getDbUnitsPerMicron]
        set reach [expr {$::env(SRAM_RELAY_MAX) * $dbu}]
        set parent_driver [driver_of $input]
        lassign [[$parent_driver getInst] getLocation] px py
        set stages [expr {int(ceil($best_distance / double($reach)))}]
        for {set step 1} {$step < $stages} {incr step} {
            set relay [odb::dbInst_create $block $leaf_master sram_clkrelay_${index}_$step]
            set relay_net [odb::dbNet_create $block sram_clkrelnet_${index}_$step]
            $relay_net setSigType CLOCK
            foreach pin [$relay getITerms] {
                if {[$pin isInputSignal]} { $pin connect $input }
                if {[$pin isOutputSignal]} { $pin connect $relay_net }
            }
            set fraction [expr {double($step) / $stages}]
            $relay setLocation [expr {int($px + ($pin_x - $px) * $fraction)}] [expr {int($py + ($pin_y - $py) * $fraction)}]
            $relay setPlacementStatus PLACED
            set input $relay_net
            incr relays
        }
    }

    # A gated SRAM keeps its gate beside its pin, and the SRAM clock buffer
    # goes in front of the gate. The tree then carries only the buffer's
    # input, as for an ungated SRAM, and the gate's enable stays local. The
    # gate drives the pin, so it may be given a stronger drive
    # (SRAM_CLOCK_GATE_MASTER).
    if {[dict exists $::sram_clock_gates $index]} {
        set gate [dict get $::sram_clock_gates $index]
        if {[info exists ::env(SRAM_CLOCK_GATE_MASTER)]} {
            $gate swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE_MASTER)]
        }
        set buffer [odb::dbInst_create $block $leaf_master sram_clkbuf_$index]
        set net [odb::dbNet_create $block sram_clknet_$index]
        $net setSigType CLOCK
        foreach pin [$buffer getITerms] {
            if {[$pin isInputSignal]} { $pin connect $input }
            if {[$pin isOutputSignal]} { $pin connect $net }
        }
        [$gate findITerm CLK] connect $net
        $gate setLocation $pin_x $pin_y
        $gate setPlacementStatus PLACED
        lappend ::sram_clock_inputs [$buffer findITerm A]
        incr gates
    } else {
        set buffer [odb::dbInst_create $block $leaf_master sram_clkbuf_$index]
        set net [odb::dbNet_create $block sram_clknet_$index]
        $net setSigType CLOCK
        foreach pin [$buffer getITerms] {
            if {[$pin isInputSignal]} { $pin connect $input }
            if {[$pin isOutputSignal]} { $pin connect $net }
        }
        $iterm connect $net
        lappend ::sram_clock_inputs [$buffer findITerm A]
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr index
}
puts "CTS: $index SRAM clock pins on buffers of their own or their gates ($gates), with $relays relay buffers"

# ---------------------------------------------------------------------------
# Spare flops
# ---------------------------------------------------------------------------

# Each spare flop joins the leaf of the nearest flop of the core clock.
foreach spare $::spare_flops {
    set neighbour [nearest_inst $::core_flops {*}[$spare getLocation]]
    [$spare findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
}
puts "CTS: [llength $::spare_flops] spare flops on the nearest leaves"
global_connect

# ---------------------------------------------------------------------------
# AXI tree against the core tree
# ---------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/clock_balance.tcl

# ---------------------------------------------------------------------------
# SRAM clock pins level with the flops
# ---------------------------------------------------------------------------

# A buffer on a leaf parent puts its SRAM as much as 90 ps after the flops
# that feed it, and every write input then takes hold buffers. With
# SRAM_CLOCK_ALIGN set, each SRAM buffer is tried on its parent's
# net and on the nets above it, two by default (SRAM_CLOCK_CLIMB), and
# stays where its pin comes closest to the mean
# arrival of the flops of its clock. The climb stops at a clock gate's
# output, so the SRAM keeps its gated clock. On a higher net the buffer
# stands beside that net's driver and drives the wire to the pin itself;
# hung at the pin, the long wire would load the net and make the leaves
# beside it late, the port registers among them.
proc clock_buffer {inst} {
    expr {[string match BUF* [[$inst getMaster] getName]] && [string match *clk* [$inst getName]]}
}

if {[info exists ::env(SRAM_CLOCK_ALIGN)] && $::env(SRAM_CLOCK_ALIGN)} {
    set climb [expr {[info exists ::env(SRAM_CLOCK_CLIMB)] ? $::env(SRAM_CLOCK_CLIMB) : 2}]
    set moved_up 0
    for {set index 0} {$index < [llength $::sram_clock_pins]} {incr index} {
        lassign [lindex $::sram_clock_pins $index] iterm old_name
        set input [lindex $::sram_clock_inputs $index]
        set buffer [$input getInst]
        set target [mean_latency [lmap flop [dict get $::leaf_candidates $old_name] {$flop findITerm CLK}]]

        set candidates [list [$input getNet]]
        set net [$input getNet]
        for {set level 0} {$level < $climb} {incr level} {
            set driver [driver_of $net]
            if {$driver eq "" || ![clock_buffer [$driver getInst]]} break
            set net [[[$driver getInst] findITerm A] getNet]
            lappend candidates $net
        }

        set places [list [$buffer getLocation]]
        foreach net [lrange $candidates 1 end] {
            lassign [[[driver_of $net] getInst] getLocation] x y
            lappend places [list $x $y]
        }
        set best ""
        foreach net $candidates place $places {
            $input disconnect
            $input connect $net
            $buffer setLocation {*}$place
            estimate_parasitics -placement
            set offset [expr {[latency $iterm] - $target}]
            if {$best eq "" || abs($offset) < abs($best_offset)} {
                set best $net
                set best_place $place
                set best_offset $offset
            }
        }
        $input disconnect
        $input connect $best
        $buffer setLocation {*}$best_place
        if {$best ne [lindex $candidates 0]} { incr moved_up }
        puts [format "CTS: %s clock %+.1f ps from its flops, %d levels up" [[$iterm getInst] getName] \
            $best_offset [lsearch $candidates $best]]
    }
    estimate_parasitics -placement
    puts "CTS: $moved_up SRAM clock buffers moved up the tree"
}

# ---------------------------------------------------------------------------
# Scan chains by clock leaf
# ---------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

# ---------------------------------------------------------------------------
# Constraints behind the tree, repair
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Setup first, without the delay cells, which the repair would otherwise
# take as weak buffers on critical nets. Hold then pads with them: one
# delay cell stands for two or three buffers.
repair_timing_helper -setup
unset_dont_use $::env(DELAY_CELLS)
repair_timing_helper -hold
set_dont_use $::env(DELAY_CELLS)
detailed_placement
check_placement -verbose
