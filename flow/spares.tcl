# ---------------------------------------------------------------------------
# spares.tcl    Spare cells on a grid and beside the A1 nets
# ---------------------------------------------------------------------------

namespace eval ::spare {}

set ::spare::block [ord::get_db_block]
set ::spare::masters {}
foreach name $::env(SPARE_CELLS) {
    lappend ::spare::masters [[ord::get_db] findMaster $name]
}
lassign $::env(SPARE_TIE) tie_name ::spare::tie_pin
set ::spare::tie_master [[ord::get_db] findMaster $tie_name]
set ::spare::scan_en [$::spare::block findNet scan_en]

# The spare flops hang on the ungated core clock.
set ::spare::clock_net [$::spare::block findNet clk]
if {$::spare::clock_net eq "NULL" || $::spare::scan_en eq "NULL"} {
    error "no clk or scan_en net"
}

proc ::spare::is_logic {master} {
    expr {![$master isBlock] && ![string match *WELLTAP* [$master getType]] \
        && ![string match ENDCAP* [$master getType]] && ![string match *SPACER* [$master getType]]}
}

set ::spare::width 0
foreach master [concat $::spare::masters [list $::spare::tie_master]] {
    incr ::spare::width [$master getWidth]
}

# ---------------------------------------------------------------------------
# Free stretches of each row
# ---------------------------------------------------------------------------

# Rows by their lower edge, and the x spans in each row that fixed cells
# (macros, taps) and blockages already take.
set ::spare::rows {}
set ::spare::taken {}
foreach row [$::spare::block getRows] {
    dict lappend ::spare::rows [[$row getBBox] yMin] $row
}
set boxes {}
foreach inst [$::spare::block getInsts] {
    if {[$inst isFixed]} { lappend boxes [$inst getBBox] }
}
foreach blockage [$::spare::block getBlockages] {
    lappend boxes [$blockage getBBox]
}
dict for {y row_list} $::spare::rows {
    set height [[[lindex $row_list 0] getBBox] dy]
    foreach box $boxes {
        if {[$box yMin] < $y + $height && $y < [$box yMax]} {
            dict lappend ::spare::taken $y [list [$box xMin] [$box xMax]]
        }
    }
}

proc ::spare::free {y x0 x1} {
    if {![dict exists $::spare::taken $y]} { return 1 }
    foreach span [dict get $::spare::taken $y] {
        lassign $span a b
        if {$x0 < $b && $a < $x1} { return 0 }
    }
    return 1
}

# The first place at or right of x, within reach, in the row that holds y,
# where a whole set fits; it is marked taken. Returns {x y orient} or {}.
proc ::spare::find_slot {x y reach} {
    dict for {row_y row_list} $::spare::rows {
        set height [[[lindex $row_list 0] getBBox] dy]
        if {$y < $row_y || $y >= $row_y + $height} continue
        foreach row $row_list {
            set box  [$row getBBox]
            set site [[$row getSite] getWidth]
            set at [expr {max($x, [$box xMin])}]
            set at [expr {[$box xMin] + (($at - [$box xMin] + $site - 1) / $site) * $site}]
            for {} {$at + $::spare::width <= [$box xMax] && $at <= $x + $reach} {incr at $site} {
                set end [expr {$at + $::spare::width}]
                if {[::spare::free $row_y $at $end]} {
                    dict lappend ::spare::taken $row_y [list $at $end]
                    return [list $at $row_y [$row getOrient]]
                }
            }
        }
    }
    return {}
}

# The nearest place left of x, within reach, where a whole set fits and ends
# before the next fixed cell; it is marked taken. Returns {x y orient} or {}.
proc ::spare::find_slot_west {x y reach} {
    dict for {row_y row_list} $::spare::rows {
        set height [[[lindex $row_list 0] getBBox] dy]
        if {$y < $row_y || $y >= $row_y + $height} continue
        foreach row $row_list {
            set box  [$row getBBox]
            set site [[$row getSite] getWidth]
            set at [expr {min($x, [$box xMax] - $::spare::width)}]
            set at [expr {[$box xMin] + (($at - [$box xMin]) / $site) * $site}]
            for {} {$at >= [$box xMin] && $at >= $x - $reach} {incr at -$site} {
                set end [expr {$at + $::spare::width}]
                if {[::spare::free $row_y $at $end]} {
                    dict lappend ::spare::taken $row_y [list $at $end]
                    return [list $at $row_y [$row getOrient]]
                }
            }
        }
    }
    return {}
}

# ---------------------------------------------------------------------------
# One set: a tie cell and one cell of each spare type
# ---------------------------------------------------------------------------

proc ::spare::make_set {index x y orient} {
    set block $::spare::block
    set low [odb::dbNet_create $block spare_${index}_low]
    set tie [odb::dbInst_create $block $::spare::tie_master spare_${index}_tie]
    [$tie findITerm $::spare::tie_pin] connect $low
    set placed [list $tie]

    foreach master $::spare::masters {
        regexp {^([A-Z]+\d*)} [$master getName] -> kind
        set inst [odb::dbInst_create $block $master spare_${index}_[string tolower $kind]]
        foreach term [$master getMTerms] {
            if {[$term getSigType] in {POWER GROUND} || [$term getIoType] ne "INPUT"} continue
            switch -- [$term getName] {
                CLK     { [$inst findITerm CLK] connect $::spare::clock_net }
                SE      { [$inst findITerm SE] connect $::spare::scan_en }
                SI      { }
                default { [$inst findITerm [$term getName]] connect $low }
            }
        }
        lappend placed $inst
    }

    # Gates and ties are kept as they are; the flops go into the scan
    # chains and the clock tree, which must be free to work on them.
    foreach inst $placed {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
}

# ---------------------------------------------------------------------------
# Clusters beside the nets that A1 changes
# ---------------------------------------------------------------------------

set index 0
foreach pattern $::env(SPARE_CLUSTERS) {
    set xs {}
    set ys {}
    foreach inst [$::spare::block getInsts] {
        if {![::spare::is_logic [$inst getMaster]] || ![regexp -nocase $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        puts "Warning: no cells match the spare cluster pattern $pattern"
        continue
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set made 0
    for {set step 0} {$made < $::env(SPARE_CLUSTER_SETS) && $step < 60} {incr step} {
        set y [expr {$cy + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * 270}]
        set slot [::spare::find_slot [expr {$cx - $::spare::width}] $y [expr {4 * $::spare::width}]]
        if {![llength $slot]} continue
        ::spare::make_set $index {*}$slot
        incr index
        incr made
    }
    puts "Spares: $made sets beside [llength $xs] cells that match $pattern"
}

# ---------------------------------------------------------------------------
# Grid over the standard-cell area
# ---------------------------------------------------------------------------

set cell_count 0
foreach inst [$::spare::block getInsts] {
    if {[::spare::is_logic [$inst getMaster]]} { incr cell_count }
}
set kinds  [llength $::spare::masters]
set wanted [expr {max(int(ceil($::env(SPARE_SHARE) * $cell_count / $kinds)) - $index, 1)}]

set row_area 0.0
foreach row [$::spare::block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}

# The pitch starts from the row area over the sets wanted and shrinks until
# enough places are found. It never exceeds SPARE_PITCH, so that every square
# of that size holds a whole set.
set dbu   [$::spare::block getDbUnitsPerMicron]
set core  [$::spare::block getCoreArea]
set pitch [expr {min(sqrt($row_area / $wanted), $::env(SPARE_PITCH) * $dbu)}]
set taken_before $::spare::taken

# Where a grid place falls on a macro, SPARE_WEST_REACH lets the set take
# the free place just west of it, so that the standard cells at a macro's
# west edge are not left without spares.
set ::spare::west_reach [expr {[info exists ::env(SPARE_WEST_REACH)] && $::env(SPARE_WEST_REACH)}]
while 1 {
    set slots {}
    set ::spare::taken $taken_before
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
        for {set x [expr {[$core xMin] + $pitch / 4}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
            set slot [::spare::find_slot [expr {int($x)}] [expr {int($y)}] [expr {int($pitch / 2)}]]
            if {![llength $slot] && $::spare::west_reach} {
                set slot [::spare::find_slot_west [expr {int($x)}] [expr {int($y)}] [expr {int($pitch / 2)}]]
            }
            if {[llength $slot]} { lappend slots $slot }
        }
    }
    if {[llength $slots] >= $wanted} break
    set pitch [expr {$pitch * 0.95}]
}
foreach slot $slots {
    ::spare::make_set $index {*}$slot
    incr index
}
global_connect

puts [format "Spares: %d sets, %d cells for %d instances (%.2f%%), grid pitch %.1f um" \
    $index [expr {$index * $kinds}] $cell_count \
    [expr {100.0 * $index * $kinds / $cell_count}] [expr {$pitch / $dbu}]]
