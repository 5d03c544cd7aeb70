# ---------------------------------------------------------------------------
# floorplan_macros.tcl    Register-file banks beside the lookup logic
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set site_width  [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set channel     $::env(MACRO_CHANNEL)
set pair_gap    $::env(MACRO_PAIR_GAP)

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc width_of {inst} {
    expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc height_of {inst} {
    expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

# ---------------------------------------------------------------------------
# Find and classify the macros
# ---------------------------------------------------------------------------

set queue {}
set page_tlb {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    switch -- [[$inst getMaster] getName] {
        fakeregfile_32x46 {
            if {![regexp {g_word[^[:alnum:]]*(\d+)} $name -> word]} {
                error "queue macro $name has no word index"
            }
            dict set queue $word $inst
        }
        fakeregfile_128x64 {
            if {![regexp -nocase {(?:^|[^[:alnum:]])(even|odd)(?:[^[:alnum:]]|$)} $name -> bank]} {
                error "page TLB macro $name has no bank"
            }
            if {![regexp {g_way[^[:alnum:]]*(\d+)} $name -> way]} {
                error "page TLB macro $name has no way index"
            }
            if {![regexp -nocase {.*(tag|data)} $name -> kind]} {
                error "page TLB macro $name is neither tag nor data"
            }
            dict set page_tlb [string tolower $bank] $way [string tolower $kind] $inst
        }
    }
}

if {[dict size $queue] != 4} {
    error "expected 4 queue macros, found [dict size $queue]"
}
foreach bank {even odd} {
    if {![dict exists $page_tlb $bank] || [dict size [dict get $page_tlb $bank]] != 4} {
        error "expected 4 ways in the $bank bank"
    }
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# place_macro moves each macro onto the routing tracks, so the next one
# starts from where it really lies, and one pushed past the core edge goes
# back by a pin pitch.
proc place_one {inst x y orient} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set pitch [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / double($dbu)}]
    for {set try 0} {$try < 4} {incr try} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        set box [$inst getBBox]
        if {[$box yMax] > [$core yMax]} {
            set y [expr {$y - $pitch}]
        } elseif {[$box yMin] < [$core yMin]} {
            set y [expr {$y + $pitch}]
        } else {
            break
        }
    }
    $inst setPlacementStatus FIRM
}

# A pair faces across its pin channel: the left macro has its pins on the
# right edge and the right one on the left edge.
proc place_pair {left right x y orients} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    place_one $left $x $y [lindex $orients 0]
    set x [expr {[[$left getBBox] xMax] / double($dbu) + $::env(MACRO_CHANNEL)}]
    place_one $right $x $y [lindex $orients 1]
    return [expr {[[$right getBBox] xMax] / double($dbu)}]
}

# Soft blockage over a pin channel, for buffers only
proc block_channel {left} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set x0 [[$left getBBox] xMax]
    set x1 [expr {$x0 + round($::env(MACRO_CHANNEL) * $dbu)}]
    set y0 [[$left getBBox] yMin]
    set y1 [[$left getBBox] yMax]
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
}

# Every pair starts at the same place in the M5 strap pattern, and both pin
# edges of a pair stand as far as they can from the straps: a strap on a pin
# edge hems the pins in with its via stacks down to the rails, which the
# router could not clear (run r41).
set macro_width [width_of [dict get $page_tlb even 0 tag]]
set strap_pitch $::env(RF_STRAP_PITCH)
set strap_middle [expr {$core_left + $::env(RF_STRAP_MIDDLE)}]
set pair_width [expr {2 * $macro_width + $channel}]
set pair_pitch [expr {$strap_pitch * ceil(($pair_width + $pair_gap) / $strap_pitch)}]
set bank_width [expr {3 * $pair_pitch + $pair_width}]
set queue_width [expr {2 * [width_of [dict get $queue 0]] + $channel}]

# Each bank is centred near RF_BANK_CENTER, as a share of the core width,
# with its first pin edge half the pattern's free span from a strap.
set turn [expr {fmod($channel, $strap_pitch)}]
set pin_phase [expr {$strap_middle - ($strap_pitch + $turn) / 2.0}]
set wanted [expr {$core_left + $::env(RF_BANK_CENTER) * ($core_right - $core_left) - $bank_width / 2.0 + $macro_width}]
set first_pin [expr {$pin_phase + $strap_pitch * round(($wanted - $pin_phase) / $strap_pitch)}]
set bank_left [snap [expr {$first_pin - $macro_width}] $site_width]
set west_room [expr {$bank_left - $core_left - $queue_width}]
set east_room [expr {$core_right - $bank_left - $bank_width}]
if {$west_room < $::env(MACRO_POCKET_MIN) || $east_room < $::env(MACRO_POCKET_MIN)} {
    error [format "banks leave %.2f um west and %.2f um east, too short for taps" $west_room $east_room]
}
puts [format "Macro rows: queue %.2f um, page TLB %.2f um from x %.2f in pairs %.2f um apart, %.2f um west and %.2f um east of it" \
    $queue_width $bank_width $bank_left $pair_pitch $west_room $east_room]

# The read data pins lie at the foot of the pin column. The north bank stands
# upright and the south bank turned over (MX, R180) when RF_READ_FACING is
# core, so that both banks' read data faces the logic between the rows.
foreach {row bank words} {north even {0 1} south odd {2 3}} {
    set height [height_of [dict get $page_tlb $bank 0 tag]]
    set queue_height [height_of [dict get $queue [lindex $words 0]]]
    if {$row eq "north"} {
        set ram_y   [expr {$core_top - $height}]
        set queue_y [expr {$core_top - $queue_height}]
        set orients {MY R0}
    } else {
        set ram_y   $core_bottom
        set queue_y $core_bottom
        set orients [expr {$::env(RF_READ_FACING) eq "core" ? {R180 MX} : {MY R0}}]
    }

    # Queue pair at the west end, next to the descriptor pins
    set first  [dict get $queue [lindex $words 0]]
    set second [dict get $queue [lindex $words 1]]
    place_pair $first $second $core_left $queue_y {MY R0}
    block_channel $first

    # Page TLB pairs of tag and data, way 0 to 3 from west to east
    for {set way 0} {$way < 4} {incr way} {
        set tag  [dict get $page_tlb $bank $way tag]
        set data [dict get $page_tlb $bank $way data]
        place_pair $tag $data [snap [expr {$bank_left + $way * $pair_pitch}] $site_width] $ram_y $orients
        block_channel $tag
    }
}
