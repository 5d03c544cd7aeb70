# ---------------------------------------------------------------------------
# hold_classes.tcl    Hold buffer chains of a layout by endpoint group
# ---------------------------------------------------------------------------

# One corner a session, as in clock_report.tcl
set corner $::env(HOLD_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]

foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(HOLD_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# SCAN_EN_FREE stays as the layout flow sets it, so that the scan paths are
# timed as they were when the hold buffers went in. The derates stay too,
# so that slack and arrivals are those of the hold check.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
read_spef $::env(HOLD_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_hold {inst} {
    regexp {(?:^|/)hold\d+$} [$inst getName]
}

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

proc signal_pin {inst input} {
    foreach iterm [$inst getITerms] {
        if {$input && [$iterm isInputSignal]} { return $iterm }
        if {!$input && [$iterm isOutputSignal]} { return $iterm }
    }
    error "no signal pin on [$inst getName]"
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

# A chain starts at a hold buffer whose input is driven by anything else,
# and holds every hold buffer that it feeds, directly or through others.
set heads {}
set buffers 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr buffers
    set net [[signal_pin $inst 1] getNet]
    set fed 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} { set fed 1 }
    }
    if {!$fed} { lappend heads $inst }
}
if {$buffers == 0} {
    error "no hold buffers (hold*) in $::env(HOLD_ODB)"
}

# {head {buffers area driver sinks}}; a sink is an sta pin or port
set chains {}
foreach head $heads {
    set net [[signal_pin $head 1] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [get_full_name [sta::db_to_sta_pin $iterm]] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set driver [$bterm getName] }
    }
    if {$driver eq ""} {
        error "no driver for the chain of [$head getName]"
    }

    set members {}
    set area 0.0
    set sinks {}
    set queue [list $head]
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        lappend members $inst
        set area [expr {$area + [master_area [$inst getMaster]]}]
        set out [[signal_pin $inst 0] getNet]
        foreach iterm [$out getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[is_hold [$iterm getInst]]} {
                lappend queue [$iterm getInst]
            } else {
                lappend sinks [sta::db_to_sta_pin $iterm]
            }
        }
        foreach bterm [$out getBTerms] {
            lappend sinks [get_ports [$bterm getName]]
        }
    }
    dict set chains [$head getName] [list $members $area $driver $sinks]
}

# ---------------------------------------------------------------------------
# Endpoint groups
# ---------------------------------------------------------------------------

proc port_group {name} {
    foreach {pattern group} {
        {^(desc|trim)_}              "west inputs"
        {^seg_}                      "east inputs"
        {^ptw_}                      "north inputs"
        {^(axi_|rst_n|scan_)}        "south inputs"
    } {
        if {[regexp $pattern $name]} { return $group }
    }
    return "other inputs"
}

proc sram_group {macro pin} {
    set kind [expr {[string match *128x64 $macro] ? "128x64" : "32x46"}]
    foreach {pattern label} {
        {addr_in}                   address
        {wd_in|wdata_in}            "write data"
        {wmask_in}                  mask
        {ce_in|we_in|ren_in|wen_in} enables
    } {
        if {[regexp "^r?w?($pattern)" $pin]} { return "SRAM $kind $label" }
    }
    return "SRAM $kind other"
}

proc endpoint_group {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    if {[get_property $start is_port] && [get_property $start direction] eq "input"} {
        return [port_group [get_full_name $start]]
    }
    if {[get_property $end is_port]} {
        return "output ports"
    }
    set cell [$end instance]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    set pin [get_property $end lib_pin_name]
    if {[string match fake* $master]} {
        return [sram_group $master $pin]
    }
    if {$pin eq "SI"} { return "scan" }
    if {$pin eq "D"}  { return "register D" }
    return "other"
}

# Clock pin of the instance that launches a path; none for an input port
proc launch_clock_pin {path} {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} { return "" }
    foreach pin [get_pins -of_objects [$start instance]] {
        if {[get_property $pin lib_pin_name] in {CLK clk rclk wclk}} { return $pin }
    }
    error "no clock pin on the startpoint [get_full_name $start]"
}

# ---------------------------------------------------------------------------
# Worst hold path through each sink
# ---------------------------------------------------------------------------

set rows {}
set unconstrained 0
dict for {head chain} $chains {
    lassign $chain members area driver sinks
    set chain_rows {}
    foreach sink $sinks {
        set paths [find_timing_paths -through $sink -path_delay min -group_path_count 1]
        if {![llength $paths]} {
            incr unconstrained
            continue
        }
        set path [lindex $paths 0]
        set points [get_property $path points]
        set last  [lindex $points end]
        set launch_pin [launch_clock_pin $path]
        if {$launch_pin eq ""} {
            set launch [get_property [lindex $points 0] arrival]
        } else {
            set launch [get_property $launch_pin arrival_min_rise]
        }
        set arrival [get_property $last arrival]
        set required [get_property $last required]
        set slack [get_property $path slack]

        # Delay of the hold buffers on the path: from the input of each to
        # its output
        set buffered 0.0
        set previous ""
        foreach point $points {
            set pin [get_property $point pin]
            if {$previous ne "" && ![get_property $pin is_port] \
                    && [get_property $pin direction] eq "output" \
                    && [regexp {(?:^|/)hold\d+$} [get_full_name [$pin instance]]]} {
                set buffered [expr {$buffered + [get_property $point arrival] - [get_property $previous arrival]}]
            }
            set previous $point
        }

        set end [get_property $path endpoint]
        set capture ""
        set same_leaf ""
        set clock_pin [get_property $path endpoint_clock_pin]
        if {$clock_pin ne ""} {
            set capture [get_property $clock_pin arrival_max_rise]
            if {$launch_pin ne ""} {
                set same_leaf [expr {[get_full_name [get_nets -of_objects $launch_pin]] eq [get_full_name [get_nets -of_objects $clock_pin]]}]
            }
        }
        lappend chain_rows [list [endpoint_group $path] [get_full_name $end] $launch $capture $required \
            $slack $buffered [expr {$slack - $buffered}] $same_leaf]
    }
    if {![llength $chain_rows]} continue

    # The chain is classed by the endpoint that needs it most, the one with
    # the least slack without the buffers.
    set chain_rows [lsort -real -index 7 $chain_rows]
    set group [lindex $chain_rows 0 0]
    dict lappend rows $group [list $members $area $chain_rows]
}
if {![dict size $rows]} {
    error "no hold buffer chain ends at a timed endpoint"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

proc spread {values} {
    if {![llength $values]} { return [list 0 "--" "--" "--"] }
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    list $count [format %.1f $mean] [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [tcl::mathfunc::max {*}$values]]
}

set report [open $::env(HOLD_REPORT) w]
puts $report "Corner $corner, mode func with scan paths timed, [file tail $::env(HOLD_SPEF)], derates of the constraints"
puts $report "$buffers hold buffers in [dict size $chains] chains; $unconstrained chain sinks on no timed hold path."
puts $report "Launch is the early clock arrival at the launching clock pin (the reference arrival for an input),"
puts $report "capture the late arrival at the capturing clock pin, asked the hold requirement above capture"
puts $report "(library hold and uncertainty less reconvergence). Without is the slack less the hold buffers' delay"
puts $report "on the same path, and needed counts the ends that it leaves below 0. Times in ps as mean (min to max)."
puts $report ""
puts $report [format "%-24s %7s %8s %6s %6s %6s  %-20s %-20s %-19s %-19s %-20s %-9s" \
    Group Buffers Area Chains Ends Needed Launch Capture Asked "With buffers" Without "Same leaf"]

set total_buffers 0
set total_area 0.0
foreach group [lsort [dict keys $rows]] {
    set count 0
    set area 0.0
    set ends {}
    foreach chain [dict get $rows $group] {
        lassign $chain members chain_area chain_rows
        incr count [llength $members]
        set area [expr {$area + $chain_area}]
        foreach row $chain_rows { dict set ends [lindex $row 1] $row }
    }
    incr total_buffers $count
    set total_area [expr {$total_area + $area}]
    set launch {}
    set capture {}
    set asked {}
    set slack {}
    set without {}
    set same 0
    set paired 0
    set needed 0
    foreach row [dict values $ends] {
        lassign $row - - start stop required with buffered free same_leaf
        lappend launch $start
        lappend slack $with
        lappend without $free
        if {$free < 0} { incr needed }
        if {$stop ne ""} {
            lappend capture $stop
            lappend asked [expr {$required - $stop}]
        }
        if {$same_leaf ne ""} {
            incr paired
            incr same $same_leaf
        }
    }
    set line [format "%-24s %7d %8.1f %6d %6d %6d " $group $count $area [llength [dict get $rows $group]] \
        [dict size $ends] $needed]
    foreach values [list $launch $capture $asked $slack $without] width {20 20 19 19 20} {
        lassign [spread $values] - mean low high
        append line [format " %-${width}s" "$mean ($low to $high)"]
    }
    append line [format " %-9s" [expr {$paired ? "$same/$paired" : "--"}]]
    puts $report $line
}
puts $report [format "%-24s %7d %8.1f" all $total_buffers $total_area]
puts $report ""
close $report

if {$total_buffers != $buffers} {
    puts "Hold classes: [expr {$buffers - $total_buffers}] hold buffers on chains with no timed endpoint"
}
