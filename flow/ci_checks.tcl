# ---------------------------------------------------------------------------
# ci_checks.tcl    Constraint, macro and supply gates on the placed design
# ---------------------------------------------------------------------------

# The design without constraints, so that each mode's SDC stands alone.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# A planted fault, to see each gate fail once
if {[info exists ::env(CHECK_FAULT)]} {
    source $::env(CHECK_FAULT)
}

set ::failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# ---------------------------------------------------------------------------
# Constraints that match nothing, unconstrained endpoints
# ---------------------------------------------------------------------------

# Each mode's SDC is read again, as sign-off reads it, with every query that
# comes back empty noted.
namespace eval ::query {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query ::query::$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::query::QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
        return $found
    }]
}

set mode $::env(CHECK_MODE)
unset -nocomplain ::env(SCAN_EN_FREE)
set ::unmatched {}

set folder $::env(PROJECT_ROOT)/constraints
if {[info exists ::env(CHECK_SDC_DIR)]} {
    set folder $::env(CHECK_SDC_DIR)
}
read_sdc $folder/$mode.sdc
foreach entry $::unmatched {
    fail "$mode: $entry matches nothing"
}

foreach {check option} {
    "unconstrained endpoints" -unconstrained_endpoints
    "unclocked registers"     -no_clock
    "combinational loops"     -loops
} {
    # Messages of the timer's first update may land in the same text.
    with_output_to_variable report { check_setup -verbose $option }
    set found [lsearch -all -inline -not -regexp [split [string trim $report] "\n"] {^\[(WARNING|INFO)}]
    if {[llength $found]} {
        fail "$mode: $check\n[join $found \n]"
    }
}

foreach query $queries {
    rename $query {}
    rename ::query::$query $query
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] \
                && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}

set violations [check_placement]
if {$violations ne "" && $violations != 0} {
    fail "$violations placement faults"
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            if {[incr open] <= 5} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its supply" }
        }
    }
}
if {$open > 5} {
    fail "$open supply pins in all are not on their supply"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply $net is not in one piece: $message"
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $::failures]} {
    puts "CI CHECKS FAIL: [llength $::failures] faults"
    exit 1
}
puts "CI CHECKS PASS: mode $mode, [llength $macros] macros"
