# ---------------------------------------------------------------------------
# model_arc_probe.tcl    Where a port's timing-model arc parts from the netlist
# ---------------------------------------------------------------------------

# Times one input port's setup to clk on the routed netlist, in the netlist
# session's environment of the view check (its constraints file, the port
# slew and zero input delay), at a list of slews, for each edge. It then
# lists the cell arcs on the worst path that run from one output pin of a
# cell to another of the same cell, disables them on that path's cells, and
# times the port again. The result file is written whole at the end.
set views  $::env(VIEWS_DIR)
set work   $::env(VIEWS_WORK)
set corner $::env(VIEWS_CORNER)
set port   $::env(PROBE_PORT)
set clock  $::env(PROBE_CLOCK)
set slews  $::env(PROBE_SLEWS)
set result $work/probe_${corner}.txt

set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_verilog $views/vtu.v
link_design vtu
read_spef $views/vtu_$corner.spef

# The view check's netlist session writes this file.
read_sdc $work/netlist_$corner.sdc
set_input_delay 0 -clock $clock [all_inputs -no_clocks]
set period [get_property [get_clocks $clock] period]

set lines {}
proc record {args} {
    lappend ::lines [join $args "\t"]
}

# Setup of the port for one edge: the worst path to the clock's registers
proc port_setup {port edge clock period} {
    set path [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay max \
        -group_path_count 1 -endpoint_path_count 1]
    if {$path eq ""} {
        return [list "" ""]
    }
    list [expr {$period - [get_property $path slack]}] [get_full_name [get_property $path endpoint]]
}

foreach slew $slews {
    set_input_transition $slew [all_inputs]
    foreach edge {rise fall} {
        lassign [port_setup $port $edge $clock $period] value endpoint
        record setup $slew $edge $value $endpoint
    }
}

# Output-to-output arcs on the worst path at the last slew, per edge
set disabled {}
foreach edge {rise fall} {
    set path [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay max \
        -group_path_count 1 -endpoint_path_count 1]
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$previous ne "" && [get_property $previous direction] eq "output"
                && [get_property $pin direction] eq "output"} {
            set cell [get_cells -of_objects $pin]
            if {[get_full_name $cell] eq [get_full_name [get_cells -of_objects $previous]]} {
                set from [get_property $previous lib_pin_name]
                set to   [get_property $pin lib_pin_name]
                record output_arc $edge [get_full_name $cell] [get_property $cell ref_name] $from $to
                lappend disabled [list $cell $from $to]
            }
        }
        set previous $pin
    }
}
foreach arc $disabled {
    lassign $arc cell from to
    set_disable_timing -from $from -to $to $cell
}
foreach slew $slews {
    set_input_transition $slew [all_inputs]
    foreach edge {rise fall} {
        lassign [port_setup $port $edge $clock $period] value endpoint
        record setup_without_output_arcs $slew $edge $value $endpoint
    }
}

# ---------------------------------------------------------------------------
# The whole block
# ---------------------------------------------------------------------------

# Every data input's setup and every output's clock-to-output time at the
# view check's slew, to and from each clock in turn, with all output-to-output arcs of the block's cells
# first enabled and then disabled. Such arcs are found from one instance of
# each master, and every port whose figure changes is recorded.
proc port_figures {} {
    set figures {}
    foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
        set period [get_property [get_clocks $clock] period]
        set_input_delay 0 -clock $clock [all_inputs -no_clocks]
        set_output_delay 0 -clock $clock [all_outputs]
        foreach port [all_inputs -no_clocks] {
            foreach edge {rise fall} {
                set path [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay max \
                    -group_path_count 1 -endpoint_path_count 1]
                if {$path ne ""} {
                    dict set figures "$clock setup [get_full_name $port] $edge" \
                        [expr {$period - [get_property $path slack]}]
                }
            }
        }
        foreach port [all_outputs] {
            foreach edge {rise fall} {
                set path [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay max \
                    -group_path_count 1 -endpoint_path_count 1]
                if {$path ne ""} {
                    dict set figures "$clock out_max [get_full_name $port] $edge" [get_property $path arrival]
                }
            }
        }
    }
    return $figures
}

foreach arc $disabled {
    lassign $arc cell from to
    unset_disable_timing -from $from -to $to $cell
}
set_input_transition $::env(VIEWS_SLEW) [all_inputs]
set before [port_figures]

set seen {}
set output_arcs {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[dict exists $seen $master]} continue
    dict set seen $master 1
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    foreach from $outputs {
        foreach to $outputs {
            if {$from eq $to} continue
            if {![catch {get_timing_edges -from $from -to $to} edges] && [llength $edges]} {
                lappend output_arcs [list $master [get_property $from lib_pin_name] [get_property $to lib_pin_name]]
            }
        }
    }
}
set count 0
foreach arc $output_arcs {
    lassign $arc master from to
    set cells [get_cells -quiet -filter "ref_name == $master" *]
    incr count [llength $cells]
    set_disable_timing -from $from -to $to $cells
    record master_arc $master $from $to [llength $cells]
}
record disabled_cells $count
set after [port_figures]

foreach key [dict keys $before] {
    if {![dict exists $after $key]} {
        record changed {*}$key [dict get $before $key] none
    } elseif {abs([dict get $before $key] - [dict get $after $key]) > 0.005} {
        record changed {*}$key [dict get $before $key] [dict get $after $key]
    }
}
record ports_timed [dict size $before]

record end probe $corner
set handle [open $result.part w]
puts $handle [join $lines "\n"]
close $handle
file rename -force $result.part $result
