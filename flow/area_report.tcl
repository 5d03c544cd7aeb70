# ---------------------------------------------------------------------------
# area_report.tcl    Standard-cell area of a layout by origin
# ---------------------------------------------------------------------------

read_db $::env(AREA_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# With AREA_NAMES set, the session only lists the instances of an earlier
# stage's database, for the stage column of the final report.
if {[info exists ::env(AREA_NAMES)] && $::env(AREA_NAMES) ne ""} {
    set names [open $::env(AREA_NAMES) w]
    foreach inst [$block getInsts] {
        puts $names [string map {\\ {}} [$inst getName]]
    }
    close $names
    exit 0
}

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

proc box_area {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / ($dbu * $dbu)}
}

# ---------------------------------------------------------------------------
# Synthesized netlist
# ---------------------------------------------------------------------------

# {module {{cell name} ...}}, escaped names without their backslash
set modules {}
set module ""
set netlist [open $::env(AREA_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^module\s+([^\s(]+)} $line -> module]} {
        dict set modules $module {}
    } elseif {[regexp {^endmodule} $line]} {
        set module ""
    } elseif {$module ne "" && [regexp {^\s+([A-Za-z_][\w$]*)\s+\\?(\S+)\s*\(\s*$} $line -> cell name]} {
        dict lappend modules $module [list $cell $name]
    }
}
close $netlist
if {![dict exists $modules vtu]} {
    error "no module vtu in $::env(AREA_NETLIST)"
}

# The layout names an instance inside a submodule by its path with "/".
proc flatten {modules module prefix} {
    set cells {}
    foreach entry [dict get $modules $module] {
        lassign $entry cell name
        if {[dict exists $modules $cell]} {
            set cells [dict merge $cells [flatten $modules $cell $prefix$name/]]
        } else {
            dict set cells $prefix$name $cell
        }
    }
    return $cells
}
set synthesized [flatten $modules vtu ""]

set db [ord::get_db]
set synth_cells 0
set synth_area 0.0
set synth_macros 0
foreach {name cell} $synthesized {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "synthesized cell $cell of $name has no master"
    }
    if {[$master isBlock]} {
        incr synth_macros
        continue
    }
    incr synth_cells
    set synth_area [expr {$synth_area + [master_area $master]}]
}
if {$synth_cells < 1000} {
    error "only $synth_cells cells read from $::env(AREA_NETLIST)"
}

# ---------------------------------------------------------------------------
# Stage of first appearance
# ---------------------------------------------------------------------------

# AREA_STAGES holds pairs of a stage label and the instance list of that
# stage's database, in flow order. An instance that none of them holds was
# added in the last stage, AREA_LAST_STAGE.
set stage_of {}
set stage_labels {}
if {[info exists ::env(AREA_STAGES)]} {
    foreach {label file} $::env(AREA_STAGES) {
        lappend stage_labels $label
        set names [open $file]
        set listed 0
        while {[gets $names name] >= 0} {
            if {![dict exists $stage_of $name]} { dict set stage_of $name $label }
            incr listed
        }
        close $names
        if {$listed == 0} { error "no instances in $file" }
    }
}
set last_stage [expr {[info exists ::env(AREA_LAST_STAGE)] ? $::env(AREA_LAST_STAGE) : "final"}]
lappend stage_labels $last_stage

# ---------------------------------------------------------------------------
# Classes of the final instances
# ---------------------------------------------------------------------------

set classes {
    synthesized "Synthesized logic"
    scan        "Scan-flop growth"
    spares      "Spares (spare_*)"
    clock       "Clock tree"
    ports       "Port buffers"
    repair      "Repair buffers and remapped logic"
    hold        "Hold buffers (hold*)"
    ties        "Ties"
    other       "Other"
    taps        "Taps and endcaps"
}
foreach key [dict keys $classes] {
    dict set count $key 0
    dict set area $key 0.0
}

proc add {key value {number 1}} {
    dict incr ::count $key $number
    dict set ::area $key [expr {[dict get $::area $key] + $value}]
}

proc add_stage {key stage value} {
    dict incr ::stage_count "$key $stage"
    if {![dict exists $::stage_area "$key $stage"]} { dict set ::stage_area "$key $stage" 0.0 }
    dict set ::stage_area "$key $stage" [expr {[dict get $::stage_area "$key $stage"] + $value}]
}

set stage_count {}
set stage_area {}
set fill_count 0
set fill_area 0.0
set macros {}
set kept_cells 0
set kept_synth_area 0.0
set kept_final_area 0.0
set synth_ties 0
set synth_tie_area 0.0
set other_names {}
set final_names {}
set instance_class {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    set cell   [$master getName]
    set name   [string map {\\ {}} [$inst getName]]
    set value  [master_area $master]
    dict set final_names $name 1

    if {$type eq "CORE_SPACER" || [string match FILLER* $cell] || [string match DECAP* $cell]} {
        incr fill_count
        set fill_area [expr {$fill_area + $value}]
        continue
    }
    if {[$master isBlock]} {
        dict lappend macros $cell $value
        continue
    }

    if {$type eq "CORE_WELLTAP"} {
        set key taps
    } elseif {[string match spare_* $name]} {
        set key spares
    } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
        set key ties
        set detail ties
        if {[dict exists $synthesized $name]} {
            incr synth_ties
            set synth_tie_area [expr {$synth_tie_area + [master_area [$db findMaster [dict get $synthesized $name]]]}]
        }
    } elseif {[regexp {(?:^|/)hold\d+$} $name]} {
        set key hold
        set detail hold
    } elseif {[regexp {(?:^|/)(clkbuf|sram_clkbuf|sram_clkrelay|axi_clk_delay)_} $name -> detail]} {
        set key clock
    } elseif {[regexp {(?:^|/)(input_buffer|input(?=\d)|output(?=\d))} $name -> detail]} {
        set key ports
    } elseif {[dict exists $synthesized $name]} {
        set key synthesized
        set synth_master [$db findMaster [dict get $synthesized $name]]
        set before [master_area $synth_master]

        # Scan swap: the twin at the synthesized drive is the growth, and any
        # size step after it counts as sizing.
        if {[string match SDFH* $cell] && [regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$synth_master getName] -> drive flavor]} {
            set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
            set growth [expr {[master_area $twin] - $before}]
            add scan $growth
            set value [expr {$value - $growth}]
        }
        incr kept_cells
        set kept_synth_area [expr {$kept_synth_area + $before}]
        set kept_final_area [expr {$kept_final_area + $value}]
        add synthesized $value
        continue
    } elseif {[regexp {(?:^|/)(rebuffer|remap|load_slew|split|wire|clone|max_cap|max_length|fanout)\d} $name -> detail]} {
        set key repair
    } else {
        set key other
        set detail other
        if {[llength $other_names] < 5} { lappend other_names "$name ($cell)" }
    }
    add $key $value
    dict set instance_class $name $key

    if {$key ni {taps spares}} {
        set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : $last_stage}]
        add_stage $detail $stage $value
    }
}

set removed 0
set removed_area 0.0
foreach {name cell} $synthesized {
    if {[dict exists $final_names $name]} continue
    set master [$db findMaster $cell]
    if {[$master isBlock]} continue
    incr removed
    set removed_area [expr {$removed_area + [master_area $master]}]
}

if {[dict get $count hold] == 0} {
    error "no hold buffers (hold*) in $::env(AREA_ODB)"
}
if {$kept_cells == 0} {
    error "no instance of $::env(AREA_ODB) carries a name of the synthesized netlist"
}

# ---------------------------------------------------------------------------
# Macros, channels and core
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area [box_area $core]
set die_area  [box_area $die]

set macro_area 0.0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set macro_area [expr {$macro_area + [box_area $box]}]
}

# Rows: macros above the middle of the core are the north row.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north_bottom [$core yMax]
set south_top    [$core yMin]
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 + $y1 > 2 * $middle} {
        set north_bottom [expr {min($north_bottom, $y0)}]
    } else {
        set south_top [expr {max($south_top, $y1)}]
    }
}
set band_height [expr {($north_bottom - $south_top) / double($dbu)}]
set core_width  [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set band_area   [expr {$band_height * $core_width}]

set channel_count 0
set channel_area 0.0
set channel_boxes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend channel_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set channel_area [expr {$channel_area + [box_area $box]}]
    incr channel_count
}
if {$channel_count == 0} {
    error "no soft blockage over the pin channels in $::env(AREA_ODB)"
}

# Cells whose origin lies in a channel, by class
set in_channel {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    foreach box $channel_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set name [string map {\\ {}} [$inst getName]]
            set key [expr {[dict exists $instance_class $name] ? [dict get $instance_class $name] : "synthesized"}]
            if {[string match spare_* $name]} { set key spares }
            if {[$master getType] eq "CORE_WELLTAP"} { set key taps }
            dict incr in_channel $key
            break
        }
    }
}

set free_area [expr {$core_area - $macro_area - $channel_area}]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set cells_area 0.0
set cells_count 0
foreach key [dict keys $classes] {
    if {$key in {taps}} continue
    set cells_area [expr {$cells_area + [dict get $area $key]}]
    if {$key ne "scan"} { incr cells_count [dict get $count $key] }
}
set with_taps [expr {$cells_area + [dict get $area taps]}]

set report [open $::env(AREA_REPORT) w]
puts $report "Standard-cell area of [file tail $::env(AREA_ODB)] (um2, cell outlines from the LEF)"
puts $report "Fill and decap cells are left out ($fill_count cells, [format %.1f $fill_area] um2)."
puts $report ""
puts $report [format "%-36s %8s %10s" Class Count Area]
foreach {key label} $classes {
    if {$key eq "taps"} continue
    puts $report [format "%-36s %8d %10.1f" $label [dict get $count $key] [dict get $area $key]]
}
puts $report [format "%-36s %8d %10.1f" "Standard cells without taps" $cells_count $cells_area]
puts $report [format "%-36s %8d %10.1f" [dict get $classes taps] [dict get $count taps] [dict get $area taps]]
puts $report [format "%-36s %8d %10.1f" "Standard cells with taps" \
    [expr {$cells_count + [dict get $count taps]}] $with_taps]
puts $report ""
puts $report "Scan-flop growth counts the swapped flops, which stand in the synthesized row too."
if {[llength $other_names]} {
    puts $report "Other, first names: [join $other_names {, }]"
}
puts $report ""

puts $report "Synthesized netlist ([file tail $::env(AREA_NETLIST)])"
puts $report [format "  %-40s %8d %10.1f" "cells at synthesis" $synth_cells $synth_area]
puts $report [format "  %-40s %8d %10.1f" "kept, area at synthesis" $kept_cells $kept_synth_area]
puts $report [format "  %-40s %8s %10.1f" "kept, area now less scan growth" "" $kept_final_area]
puts $report [format "  %-40s %8s %+10.1f" "growth by sizing" "" [expr {$kept_final_area - $kept_synth_area}]]
puts $report [format "  %-40s %8d %10.1f" "ties kept (in the ties row)" $synth_ties $synth_tie_area]
puts $report [format "  %-40s %8d %10.1f" "removed by the flow" $removed $removed_area]
puts $report [format "  %-40s %8d" "macros" $synth_macros]
puts $report ""

puts $report "Added cells by the stage whose database first holds them"
puts $report [format "  %-28s %-22s %8s %10s" Cells Stage Count Area]
set details [lsort -unique [lmap entry [dict keys $stage_count] {lindex $entry 0}]]
foreach detail $details {
    foreach stage $stage_labels {
        if {![dict exists $stage_count "$detail $stage"]} continue
        puts $report [format "  %-28s %-22s %8d %10.1f" $detail $stage \
            [dict get $stage_count "$detail $stage"] [dict get $stage_area "$detail $stage"]]
    }
}
puts $report ""

puts $report "Macros"
foreach {cell values} $macros {
    puts $report [format "  %-28s %8d %10.1f" $cell [llength $values] [tcl::mathop::+ {*}$values]]
}
puts $report [format "  %-28s %8d %10.1f" "all macros" [llength $macro_boxes] $macro_area]
puts $report ""

puts $report "Core"
puts $report [format "  %-44s %10.1f" "die" $die_area]
puts $report [format "  %-44s %10.1f" "core" $core_area]
puts $report [format "  %-44s %10.1f" "macros" $macro_area]
puts $report [format "  %-44s %10.1f" "pin channels, $channel_count soft blockages" $channel_area]
puts $report [format "  %-44s %10.1f" "free core (core - macros - channels)" $free_area]
puts $report [format "  %-44s %10.1f" [format "band between the macro rows, %.2f um high" $band_height] $band_area]
puts $report [format "  %-44s %10.1f" "free core beside the macros in their rows" [expr {$free_area - $band_area}]]
puts $report ""
puts $report "Cells with their origin in a channel"
dict for {key number} $in_channel {
    puts $report [format "  %-28s %8d" $key $number]
}
puts $report ""

# The floorplan's logic area is the synthesized cells, the scan growth and
# the spares; placed, every standard cell but the taps counts.
set logic_area [expr {$synth_area + [dict get $area scan] + [dict get $area spares]}]
puts $report "Utilization of the free core"
puts $report [format "  %-44s %10.1f %6.1f%%" "floorplan (synthesized + scan growth + spares)" \
    $logic_area [expr {100.0 * $logic_area / $free_area}]]
puts $report [format "  %-44s %10.1f %6.1f%%" "this layout, standard cells without taps" \
    $cells_area [expr {100.0 * $cells_area / $free_area}]]
puts $report [format "  %-44s %10.1f %6.1f%%" "this layout, standard cells with taps" \
    $with_taps [expr {100.0 * $with_taps / $free_area}]]
close $report
