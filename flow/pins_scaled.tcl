# ---------------------------------------------------------------------------
# pins_scaled.tcl    Release 1.0's pins, in order, on this die's edges
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ---------------------------------------------------------------------------
# Release 1.0's pin table
# ---------------------------------------------------------------------------

set table [open $::env(FLOW_SCRIPTS)/pins_a0.tcl]
set pins {}
foreach line [split [read $table] "\n"] {
    if {[regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\}} $line -> name layer x y]} {
        lappend pins [list $name $layer $x $y]
    }
}
close $table
if {[llength $pins] != [llength [$block getBTerms]]} {
    error "the A0 table holds [llength $pins] pins and the block [llength [$block getBTerms]]"
}

# The table's pins stand at the same inset from each edge, so the table's die is
# the sum of the smallest and largest coordinates.
set xs [lsort -real [lmap pin $pins {lindex $pin 2}]]
set ys [lsort -real [lmap pin $pins {lindex $pin 3}]]
set inset     [lindex $xs 0]
set a0_width  [expr {[lindex $xs end] + $inset}]
set a0_height [expr {[lindex $ys end] + [lindex $ys 0]}]
puts [format "Pins: table's die %.3f x %.3f um, this die %.3f x %.3f um" $a0_width $a0_height $die_width $die_height]

# ---------------------------------------------------------------------------
# Edges, scaled
# ---------------------------------------------------------------------------

set edges [dict create]
foreach pin $pins {
    lassign $pin name layer x y
    if {abs($x - $inset) < 1e-3} {
        dict lappend edges west [list $name $layer [expr {$y * $die_height / $a0_height}] $y]
    } elseif {abs($x - ($a0_width - $inset)) < 1e-3} {
        dict lappend edges east [list $name $layer [expr {$y * $die_height / $a0_height}] $y]
    } elseif {abs($y - $inset) < 1e-3} {
        dict lappend edges south [list $name $layer [expr {$x * $die_width / $a0_width}] $x]
    } else {
        dict lappend edges north [list $name $layer [expr {$x * $die_width / $a0_width}] $x]
    }
}

# Track positions of a layer across the edge, in um
proc tracks {layer vertical} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set grid  [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set positions [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    lsort -real [lmap position $positions {expr {$position / double($dbu)}}]
}

# ---------------------------------------------------------------------------
# Placement in the table's order
# ---------------------------------------------------------------------------

# Each pin goes to the track nearest its scaled position, but never closer
# to the one before it than the table's tightest spacing on that edge, so the
# order along the edge stays the table's.
set spacing 0.096
dict for {edge list} $edges {
    set vertical [expr {$edge in {south north}}]
    set list [lsort -real -index 3 $list]
    set layer [lindex $list 0 1]
    set grid [tracks $layer $vertical]
    set last -1e9
    set index 0
    foreach pin $list {
        lassign $pin name pin_layer target
        if {$pin_layer ne $layer} { error "pins of the $edge edge on $layer and $pin_layer" }
        set wanted [expr {max($target, $last + $spacing - 1e-6)}]
        while {$index < [llength $grid] && [lindex $grid $index] < $wanted} { incr index }
        if {$index > 0 && [lindex $grid $index] - $wanted > $wanted - [lindex $grid [expr {$index - 1}]]
            && [lindex $grid [expr {$index - 1}]] >= $last + $spacing - 1e-6} {
            incr index -1
        }
        if {$index >= [llength $grid]} { error "no track left for $name on the $edge edge" }
        set position [lindex $grid $index]
        set last $position
        switch $edge {
            west  { set location [list $inset $position] }
            east  { set location [list [expr {$die_width - $inset}] $position] }
            south { set location [list $position $inset] }
            north { set location [list $position [expr {$die_height - $inset}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
    puts [format "Pins: %-5s %3d on %s, %.3f to %.3f um" $edge [llength $list] $layer \
        [lindex $list 0 2] $last]
}
