# ---------------------------------------------------------------------------
# sram_gates.tcl    SRAM enables and clock gates of a final layout
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GATES_ODB)

# Sign-off's view of the mode: scan off, the tree built
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
read_spef $::env(GATES_SPEF)
set corner $::env(GATES_CORNER)
set delay [expr {$corner eq "fast" ? "min" : "max"}]

proc slack_to {pin delay corner} {
    set path [find_timing_paths -to $pin -path_delay $delay -scenes $corner]
    if {$path eq ""} { error "no path to [get_full_name $pin]" }
    get_property $path slack
}

# Mean arrival of the flops on the core clock's tree
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match DFF* [get_property $cell ref_name]] && ![string match SDF* [get_property $cell ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
}
set flop_mean [expr {$sum / $count}]

# Both corners are loaded, and an arrival property gives the later of the
# two, so clock arrivals are printed at the slow corner alone.
set report [open $::env(GATES_REPORT) w]
if {$corner eq "slow"} {
    puts $report [format "SRAM enables and clock gates at %s (%s slack), flops' mean clock arrival %.1f ps" $corner $delay $flop_mean]
} else {
    puts $report "SRAM enables and clock gates at $corner ($delay slack), clock arrivals at the slow corner only"
}
puts $report [format "%-50s %-5s %9s %-20s %9s %8s %8s %8s" Macro Clock Enable Gate "Gate ENA" "Gate CLK" Pin "Pin-mean"]

foreach macro [get_cells -filter "ref_name =~ fake*" *] {
    set name [get_full_name $macro]
    foreach {enable clock} {ce_in clk ren_in rclk wen_in wclk} {
        set clock_pin [get_pins -quiet "$name/$clock"]
        if {$clock_pin eq ""} continue
        set enable_slack [slack_to [get_pins "$name/$enable"] $delay $corner]
        set pin_arrival [get_property $clock_pin arrival_max_rise]

        # The gate in front of the macro's clock pin, through the buffers
        # between them, or else the buffer that drives it
        set pin $clock_pin
        for {set depth 0} {$depth < 4} {incr depth} {
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {![string match BUF* $master]} break
            if {$depth == 0} { set buffer_master $master }
            set pin [get_pins "[get_full_name $cell]/A"]
        }
        if {![string match ICG* $master]} { set master $buffer_master }
        if {[string match ICG* $master]} {
            set gate_slack [format %9.1f [slack_to [get_pins "[get_full_name $cell]/ENA"] $delay $corner]]
            set gate_arrival [format %8.1f [get_property [get_pins "[get_full_name $cell]/CLK"] arrival_max_rise]]
        } else {
            set gate_slack [format %9s -]
            set gate_arrival [format %8s -]
        }
        if {$corner ne "slow"} {
            puts $report [format "%-50s %-5s %9.1f %-20s %s" $name $clock $enable_slack $master $gate_slack]
            continue
        }
        puts $report [format "%-50s %-5s %9.1f %-20s %s %s %8.1f %+8.1f" $name $clock $enable_slack $master \
            $gate_slack $gate_arrival $pin_arrival [expr {$pin_arrival - $flop_mean}]]
    }
}
close $report
