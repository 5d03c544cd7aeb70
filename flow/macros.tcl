# ---------------------------------------------------------------------------
# macros.tcl    SRAM rows along the north and south edges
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

# Hierarchical names may use '.', '/' or '_' and may be escaped.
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
        fakeram7_128x64 {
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

# place_macro moves each macro the few nanometres that bring its pins onto
# the routing tracks, so the next one starts from where it really lies, and
# one that the move takes past the core goes back by a pin pitch.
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

# Fakeram pins sit on the left edge: the left macro of a pair is mirrored
# (MY) so that both face the channel between them.
proc place_pair {left right x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    place_one $left $x $y MY
    set x [expr {[[$left getBBox] xMax] / double($dbu) + $::env(MACRO_CHANNEL)}]
    place_one $right $x $y R0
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

set ram_width [expr {4 * (2 * [width_of [dict get $page_tlb even 0 tag]] + $channel) + 3 * $pair_gap}]
set queue_width [expr {2 * [width_of [dict get $queue 0]] + $channel}]

# The room left in a row goes to the logic on both sides of the page TLB.
# Rows too short for a tap are not made: with less room, the page TLB
# moves next to the queue and all the room goes to the east end.
set room [expr {$core_right - $core_left - $queue_width - $ram_width}]
set pocket [expr {$room / 2.0}]
if {$pocket < $::env(MACRO_POCKET_MIN)} {
    set pocket $pair_gap
}
if {$room - $pocket < $::env(MACRO_POCKET_MIN)} {
    error [format "%.2f um left in the macro rows, too short for taps" $room]
}
puts [format "Macro rows: queue %.2f um, page TLB %.2f um, %.2f um west and %.2f um east of the page TLB" \
    $queue_width $ram_width $pocket [expr {$room - $pocket}]]

foreach {row bank words} {north even {0 1} south odd {2 3}} {
    set height [height_of [dict get $page_tlb $bank 0 tag]]
    set queue_height [height_of [dict get $queue [lindex $words 0]]]
    if {$row eq "north"} {
        set ram_y   [expr {$core_top - $height}]
        set queue_y [expr {$core_top - $queue_height}]
    } else {
        set ram_y   $core_bottom
        set queue_y $core_bottom
    }

    # Queue pair at the west end, next to the descriptor pins
    set first  [dict get $queue [lindex $words 0]]
    set second [dict get $queue [lindex $words 1]]
    place_pair $first $second $core_left $queue_y
    block_channel $first

    # Page TLB pairs of tag and data, way 0 to 3 from west to east
    set x [snap [expr {$core_left + $queue_width + $pocket}] $site_width]
    for {set way 0} {$way < 4} {incr way} {
        set tag  [dict get $page_tlb $bank $way tag]
        set data [dict get $page_tlb $bank $way data]
        set x [place_pair $tag $data $x $ram_y]
        block_channel $tag
        set x [snap [expr {$x + $pair_gap}] $site_width]
    }
}
