# ---------------------------------------------------------------------------
# clock_report.tcl    Clock insertion delay and skew at one corner
# ---------------------------------------------------------------------------

# One corner a session, as for the views: with several corners loaded, the
# delays of one corner can take on the slews of another.
set corner $::env(CLOCK_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]

foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
read_spef $::env(CLOCK_SPEF)

# The figures are nominal, since the chip applies its own on-chip variation.
# Without derates the timer still gives each routed clock pin a small early
# to late window, so a pin's latency is the middle of that window.
unset_timing_derate

# ---------------------------------------------------------------------------
# Latency of each register clock pin
# ---------------------------------------------------------------------------

proc is_macro {inst} {
    [[sta::sta_to_db_inst $inst] getMaster] isBlock
}

# {pin name {pin latency early late}} of the registers on the rising edge.
# Keyed by pin, since a register file has a read and a write clock pin.
proc sinks {clock} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            error "no clock arrival at [get_full_name $pin]"
        }
        dict set found [get_full_name $pin] \
            [list $pin [expr {($early + $late) / 2.0}] $early $late]
    }

    # The timer names one clock pin a macro; a register file has two.
    foreach cell [all_registers -rise_clock $clock -cells] {
        if {![is_macro $cell]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] ni {clk rclk wclk}} continue
            if {[dict exists $found [get_full_name $pin]]} continue
            set early [get_property $pin arrival_min_rise]
            set late  [get_property $pin arrival_max_rise]
            if {$early eq "" || $late eq ""} {
                error "no clock arrival at [get_full_name $pin]"
            }
            dict set found [get_full_name $pin] \
                [list $pin [expr {($early + $late) / 2.0}] $early $late]
        }
    }
    return $found
}

proc pin_slew {pin} {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq ""} { error "no slew at [get_full_name $pin]" }
    return $slew
}

# Distance from the buffer that drives an SRAM clock pin to the driver of
# that buffer's input, the tree parent it hangs on
proc parent_distance {pin} {
    set buffer [[sta::sta_to_db_pin [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]] getInst]
    lassign [$buffer getLocation] x y
    foreach term [$buffer getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            foreach driver [[$term getNet] getITerms] {
                if {[$driver isOutputSignal]} {
                    lassign [[$driver getInst] getLocation] px py
                    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
                    return [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
                }
            }
        }
    }
    error "no parent for the clock buffer of [get_full_name $pin]"
}

proc statistics {latencies} {
    set count [llength $latencies]
    set low   [tcl::mathfunc::min {*}$latencies]
    set high  [tcl::mathfunc::max {*}$latencies]
    set mean  [expr {[tcl::mathop::+ {*}$latencies] / double($count)}]
    list $count $low $mean $high [expr {$high - $low}]
}

# Registers that take a functional input port or drive an output port,
# through logic only. Clocks, resets and scan ports are left out.
set port_pattern {^(desc|trim|seg|ptw|axi)_}
set data_inputs {}
set data_outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![regexp $port_pattern $name] || $name in {axi_clk axi_rst_n}} continue
    if {[get_property $port direction] eq "input"} {
        lappend data_inputs $port
    } else {
        lappend data_outputs $port
    }
}
set port_registers {}
foreach inst [concat \
        [get_fanout -from $data_inputs -endpoints_only -only_cells] \
        [get_fanin -to $data_outputs -startpoints_only -only_cells]] {
    dict set port_registers [get_full_name $inst] 1
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open $::env(CLOCK_REPORT) w]
puts $report "Corner $corner, mode func, [file tail $::env(CLOCK_SPEF)]"
puts $report "Latency from the clock port to each register clock pin, rising edge, no derate (ps)."
puts $report "Skew is max - min. Off mean is the largest distance of a pin from the mean of the flops."
puts $report ""
puts $report [format "%-8s %-6s %6s %8s %8s %8s %8s %8s" Clock Pins Count Min Mean Max Skew "Off mean"]

set macro_lines {}
foreach clock {clk axi_clk} {
    set flops {}
    set macros {}
    set ports {}
    dict for {name entry} [sinks $clock] {
        lassign $entry pin latency early late
        if {[is_macro [$pin instance]]} {
            lappend macros $latency
            lappend macro_lines [format "%-58s %-8s %8.1f %8.1f %8.1f %8.1f %9.1f" $name $clock \
                $latency $early $late [pin_slew $pin] [parent_distance $pin]]
        } else {
            lappend flops $latency
            if {[dict exists $port_registers [get_full_name [$pin instance]]]} { lappend ports $latency }
        }
    }
    if {![llength $flops]} {
        error "clock $clock reaches no flop"
    }
    set flop_mean [lindex [statistics $flops] 2]
    foreach {label values} [list flops $flops sram $macros ports $ports] {
        if {![llength $values]} continue
        set offset [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $flop_mean)}}]]
        puts $report [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" \
            $clock $label {*}[statistics $values] $offset]
    }
}

puts $report ""
puts $report "SRAM clock pins (ps; parent is the distance in um from the pin's buffer to its tree parent)"
puts $report [format "%-58s %-8s %8s %8s %8s %8s %9s" "Macro pin" Clock Latency Early Late Slew Parent]
foreach line [lsort $macro_lines] {
    puts $report $line
}
puts $report ""
close $report
