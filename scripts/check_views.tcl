# ---------------------------------------------------------------------------
# check_views.tcl    One session of the hand-off view check
# ---------------------------------------------------------------------------

# Each session loads one view, or one corner, alone and writes what it finds
# to a result file, which the report step compares. The result file is
# written whole at the end, so a session that stops early leaves none.
set session $::env(VIEWS_SESSION)
set views   $::env(VIEWS_DIR)
set work    $::env(VIEWS_WORK)
set corner  [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
set result  $work/[string trim ${session}_$corner _].txt

set lines {}
proc record {args} {
    lappend ::lines [join $args "\t"]
}

proc read_sdc_commands {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    split [string map [list "\\\n" " "] $text] "\n"
}

# ---------------------------------------------------------------------------
# Abstract in an empty floorplan
# ---------------------------------------------------------------------------

if {$session eq "lef"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $views/vtu.lef
    read_verilog $work/empty_top.v
    link_design vtu_top

    set db     [ord::get_db]
    set master [$db findMaster vtu]
    set dbu    [[$db getTech] getDbUnitsPerMicron]
    set width  [$master getWidth]
    set height [$master getHeight]

    # The block sits 20 um inside the die, so every edge can be told apart.
    set margin [expr {20 * $dbu}]
    set die [list 0 0 [expr {($width + 2 * $margin) / double($dbu)}] [expr {($height + 2 * $margin) / double($dbu)}]]
    set core [list 5 5 [expr {[lindex $die 2] - 5}] [expr {[lindex $die 3] - 5}]]
    initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)

    set inst [[ord::get_db_block] findInst u_vtu]
    $inst setLocation $margin $margin
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]

    record units $dbu
    record class [$master getType]
    record size [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]

    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        set shapes 0
        foreach shape [$term getGeometries] {
            lassign $shape layer rect
            incr shapes
            record pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [$layer getName] \
                [expr {[$rect xMin] - $x0}] [expr {[$rect yMin] - $y0}] \
                [expr {[$rect xMax] - $x0}] [expr {[$rect yMax] - $y0}]
        }
        if {$shapes == 0} {
            record bare [$mterm getName] [$mterm getSigType] [$mterm getIoType]
        }
    }

    # Obstructions are in the master's own coordinates; the instance is R0.
    foreach obstruction [$master getObstructions] {
        record obs [[$obstruction getTechLayer] getName] \
            [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
    }

    foreach layer [[$db getTech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            record layer [$layer getName] [$layer getRoutingLevel]
        }
    }
}

# ---------------------------------------------------------------------------
# Timing sessions
# ---------------------------------------------------------------------------

if {$session in {model netlist}} {
    set slew $::env(VIEWS_SLEW)
    set load $::env(VIEWS_LOAD)
    set commands [read_sdc_commands $views/vtu_func.sdc]
    set clocks [lsearch -all -inline -regexp $commands {^\s*create_clock\M}]
    set derates [lsearch -all -inline -regexp $commands {^\s*set_timing_derate\s+-(early|late)\s+[0-9.]+\s*$}]
    foreach derate $derates {
        record derate [lindex $derate 1] [lindex $derate 2]
    }
}

if {$session eq "model"} {
    read_liberty $views/vtu_$corner.lib
    read_verilog $work/top.v
    link_design vtu_top

    set sdc $work/model_$corner.sdc
    set handle [open $sdc w]
    puts $handle [join $clocks "\n"]
    puts $handle "set_propagated_clock \[all_clocks\]"

    # The model's check arcs hold the block's derates already, its delay
    # arcs do not: a chip applies its own derate to them, as here.
    foreach derate $derates {
        puts $handle "set_timing_derate -cell_delay [lrange $derate 1 2]"
    }
    close $handle
    read_sdc $sdc
}

if {$session eq "netlist"} {
    set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
    foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
        read_liberty $library
    }
    read_verilog $views/vtu.v
    link_design vtu
    read_spef $views/vtu_$corner.spef

    # Port delays, uncertainty and the reset ports' max-delay budget are left
    # out, because the model carries none of them, and the port environment
    # is set below as in the model's session.
    set dropped {set_input_delay set_output_delay set_clock_uncertainty set_max_delay
                 set_load set_input_transition set_driving_cell}
    set kept [lsearch -all -inline -not -regexp $commands "^\\s*([join $dropped |])\\M"]
    set sdc $work/netlist_$corner.sdc
    set handle [open $sdc w]
    puts $handle [join $kept "\n"]
    close $handle
    read_sdc $sdc

    # A driver without parasitics counts only where its net has a load; the
    # unused outputs of adders and macros have none.
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set open_drivers 0
    foreach line [split $text "\n"] {
        if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
            record spef_partial $count
        } elseif {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
            record spef_unannotated $count
        } elseif {[regexp {^\s+(\S.*\S)\s*$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            if {$pin eq ""} {
                record spef_unresolved $name
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            set loads 0
            if {$net ni {"" NULL}} {
                set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
            }
            if {$loads} {
                record spef_loaded_driver $name
            } else {
                incr open_drivers
            }
        }
    }
    record spef_open_drivers $open_drivers
}

# ---------------------------------------------------------------------------
# Port arcs
# ---------------------------------------------------------------------------

# Every data input gets zero delay from one clock at a time, and every output
# zero delay to it, so that the worst path of a port to or from that clock
# gives the port's check or clock-to-output time at this slew and load.
proc worst_end {ends clock kind} {
    set worst ""
    foreach end $ends {
        if {[get_name [get_property $end startpoint_clock]] ne $clock} continue
        if {[get_name [get_property $end endpoint_clock]] ne $clock} continue
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

if {$session in {model netlist}} {
    set_input_transition $slew [all_inputs]
    set_load $load [all_outputs]
    set data_inputs [all_inputs -no_clocks]

    foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
        set_input_delay 0 -clock $clock $data_inputs
        set_output_delay 0 -clock $clock [all_outputs]
        set period [get_property [get_clocks $clock] period]
        record clock $clock $period

        foreach port $data_inputs {
            set name [get_full_name $port]
            foreach edge {rise fall} {
                foreach {kind delay} {setup max hold min} {
                    set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $delay \
                        -group_path_count 1 -endpoint_path_count 1]
                    set end [worst_end $ends $clock $kind]
                    if {$end eq ""} {
                        record none $clock $name $kind $edge
                        continue
                    }
                    set slack [get_property $end slack]
                    set value [expr {$kind eq "setup" ? $period - $slack : -$slack}]
                    record arc $clock $name $kind $edge $value [get_property $end arrival] \
                        [get_property $end required] [get_full_name [get_property $end endpoint]]
                }
            }
        }

        foreach port [all_outputs] {
            set name [get_full_name $port]
            foreach edge {rise fall} {
                foreach {kind delay} {out_max max out_min min} {
                    set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $delay \
                        -group_path_count 1 -endpoint_path_count 1]
                    set end [worst_end $ends $clock $kind]
                    if {$end eq ""} {
                        record none $clock $name $kind $edge
                        continue
                    }
                    set arrival [get_property $end arrival]
                    record arc $clock $name $kind $edge $arrival $arrival \
                        [get_property $end required] [get_full_name [get_property $end startpoint]]
                }
            }
        }

        # Paths from an input straight to an output
        foreach end [find_timing_paths -from $data_inputs -to [all_outputs] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
            record through $clock [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]] [get_property $end arrival]
        }
    }
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

if {![llength $lines]} {
    error "check_views.tcl: session '$session' found nothing to record"
}
record end $session $corner
set handle [open $result.part w]
puts $handle [join $lines "\n"]
close $handle
file rename -force $result.part $result
