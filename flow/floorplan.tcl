# ---------------------------------------------------------------------------
# floorplan.tcl    Core outline and its area derivation
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width  [expr {[$site getWidth]  / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# ---------------------------------------------------------------------------
# Areas in the netlist
# ---------------------------------------------------------------------------

set cell_area  0.0
set cell_count 0
set macro_area 0.0
set scan_area  0.0
set macro_heights {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        dict lappend macro_heights [$master getName] [expr {[$master getHeight] / double($dbu)}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cell_count

    # Every plain flop becomes its scan twin after the floorplan.
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    }
}

# ---------------------------------------------------------------------------
# Spares, pin channels and core
# ---------------------------------------------------------------------------

set spare_area 0.0
foreach name $::env(SPARE_CELLS) {
    set spare_area [expr {$spare_area + [master_area [[ord::get_db] findMaster $name]]}]
}
set spare_sets [expr {int(ceil($::env(SPARE_SHARE) * $cell_count / [llength $::env(SPARE_CELLS)]))}]
set spare_area [expr {$spare_area * $spare_sets}]

# Each pair of macros faces across one pin channel of its own height.
set channel_area 0.0
dict for {name heights} $macro_heights {
    foreach {first second} $heights {
        set channel_area [expr {$channel_area + $::env(MACRO_CHANNEL) * $first}]
    }
}

set logic_area [expr {$cell_area + $scan_area + $spare_area}]
set utilization [expr {$::env(CORE_UTILIZATION_FREE) / 100.0}]
set core_area  [expr {$logic_area / $utilization + $macro_area + $channel_area}]
set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set core_width  [expr {$core_area / $core_height}]

set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set margin      $::env(CORE_MARGIN)

# Each level's outline is set in its settings (FROZEN_CORE), from this
# derivation for A0's netlist, so that every level of A0's size shares one
# outline. The derivation is printed beside it.
set derived_width  $core_width
set derived_height $core_height
lassign $::env(FROZEN_CORE) core_width core_height

puts "Floorplan derivation"
puts [format "  standard cells    %6d  %9.1f um2" $cell_count $cell_area]
puts [format "  scan flop growth          %9.1f um2" $scan_area]
puts [format "  spares            %6d  %9.1f um2" [expr {$spare_sets * [llength $::env(SPARE_CELLS)]}] $spare_area]
puts [format "  logic area                %9.1f um2" $logic_area]
puts [format "  logic / %.2f               %9.1f um2" $utilization [expr {$logic_area / $utilization}]]
puts [format "  macros                    %9.1f um2" $macro_area]
puts [format "  macro pin channels        %9.1f um2" $channel_area]
puts [format "  core                      %9.1f um2" $core_area]
puts [format "  derived core %.3f x %.3f um" $derived_width $derived_height]
puts [format "  frozen core %.3f x %.3f um (aspect %.2f), margin %.2f um" \
    $core_width $core_height [expr {$core_width / $core_height}] $margin]
puts [format "  utilization in the frozen core %.1f%%" \
    [expr {100.0 * $logic_area / ($core_width * $core_height - $macro_area - $channel_area)}]]

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA)  [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

# ---------------------------------------------------------------------------
# Registers nothing reads yet
# ---------------------------------------------------------------------------

# Registers whose outputs nothing reads, such as the piece flags kept for
# the trim change of respin A1, would go with the dead logic that the
# floorplan step removes next. Every register is held here, and the scan
# swap frees them again. The chains then give each one a reader.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
