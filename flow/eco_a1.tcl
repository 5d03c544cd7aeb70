# ---------------------------------------------------------------------------
# eco_a1.tcl    A1 spare-cell change on the A0 routed layout
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/a0_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Sign-off's view of the functional mode: scan off, the tree built
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc

namespace eval ::a1 {}

# ---------------------------------------------------------------------------
# Netlist queries
# ---------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/a1_netlist.tcl

proc ::a1::is_tie_net {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# A spare is free while every input sits on its tie and its output is open
proc ::a1::is_free {inst} {
    foreach term [$inst getITerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        set net [$term getNet]
        if {[$term isOutputSignal] && $net ne "NULL"} { return 0 }
        if {[$term isInputSignal] && ($net eq "NULL" || ![::a1::is_tie_net $net])} { return 0 }
    }
    return 1
}

proc ::a1::centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::a1::nearest_spare {kind x y} {
    set best NULL
    set best_distance inf
    foreach inst [$::block getInsts] {
        if {![regexp "^spare_\\d+_$kind\$" [$inst getName]] || [$inst getName] in $::a1::used} continue
        if {![::a1::is_free $inst]} continue
        lassign [::a1::centre $inst] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "no free spare of kind $kind" }
    lappend ::a1::used [$best getName]
    list $best [expr {$best_distance / $::dbu}]
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

proc ::a1::extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

proc ::a1::slack {net_name} {
    set paths [find_timing_paths -through [get_nets $net_name] -path_delay max -scenes slow \
        -group_path_count 1]
    if {![llength $paths]} { return unconstrained }
    format %.1f [get_property [lindex $paths 0] slack]
}

proc ::a1::report_slack {title names} {
    puts "A1 nets, $title: setup slack at SS (ps)"
    foreach name $names {
        puts [format "  %-40s %s" $name [::a1::slack $name]]
    }
}

# ---------------------------------------------------------------------------
# Force miss: plan
# ---------------------------------------------------------------------------

# Each port's hit register takes the registered lookup valid through its
# hit gate. That input is moved to the lookup valid gated by the inverted
# CTRL[0]: an AND from a spare AO22 (second pair left tied) where the gate
# takes the valid as it is, a spare NAND2 where it takes it inverted. The
# lookup-valid register itself is left alone, because it also feeds the
# looked-up flag, which must stay 1 for a miss to reach the page TLB.
set control [::a1::register u_csr.ctrl_reserved\[0\]]
set control_inverted [[$control findITerm QN] getNet]
if {$control_inverted eq "NULL"} {
    error "[$control getName] has no inverted output"
}

set ::a1::used {}
set changes {}
foreach port {0 1} {
    set hit    [::a1::register u_range_tlb.g_port\[$port\].hit_q]
    set looked [::a1::register u_range_tlb.g_port\[$port\].looked_up_q]
    set valid  [::a1::equivalents [[$looked findITerm D] getNet]]
    set cone   [::a1::fanin [$hit findITerm D] 4]

    # The gates of the hit register that take the lookup valid, past the
    # last buffer or inverter
    set sinks {}
    set senses {}
    dict for {net sense} $valid {
        foreach term [$net getITerms] {
            if {![$term isInputSignal] || $term ni $cone} continue
            set inst [$term getInst]
            if {[::a1::repeater_sense $inst] >= 0 && [dict exists $valid [::a1::output_net $inst]]} continue
            lappend sinks $term
            lappend senses $sense
        }
    }
    if {![llength $sinks]} {
        error "port $port: the lookup valid reaches no gate of the hit register"
    }
    set senses [lsort -unique $senses]
    if {[llength $senses] != 1 || [llength [lsort -unique [lmap term $sinks {$term getNet}]]] != 1} {
        error "port $port: the hit gates take the lookup valid from several nets"
    }
    lassign [::a1::centre [[lindex $sinks 0] getInst]] x y

    # The gate's first input is the valid itself: the sinks' own net, or for
    # a NAND2 the copy of the valid whose driver is nearest to them
    if {$senses} {
        set kind   ao22
        set pins   {A1 A2}
        set source [[lindex $sinks 0] getNet]
    } else {
        set kind   nand2
        set pins   {A B}
        set source NULL
        set best   inf
        dict for {net sense} $valid {
            if {!$sense} continue
            foreach term [$net getITerms] {
                if {![$term isOutputSignal]} continue
                lassign [::a1::centre [$term getInst]] dx dy
                if {hypot($dx - $x, $dy - $y) < $best} {
                    set best [expr {hypot($dx - $x, $dy - $y)}]
                    set source $net
                }
            }
        }
        if {$source eq "NULL"} { error "port $port: no driven copy of the lookup valid" }
    }

    lassign [::a1::nearest_spare $kind $x $y] spare distance
    puts [format "Force miss, port %d: %s, %.1f um from %s; %s moves from %s; inputs %s and %s" $port \
        [$spare getName] $distance [[[lindex $sinks 0] getInst] getName] \
        [join [lmap term $sinks {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}] ", "] \
        [[[lindex $sinks 0] getNet] getName] [$source getName] [$control_inverted getName]]
    lappend changes [list $port $spare $pins $source $sinks]
}

# ---------------------------------------------------------------------------
# Device-memory trim: plan
# ---------------------------------------------------------------------------

# The enable register loads a tie-low net in A0. Its D input moves to a
# spare inverter, whose own input stays on its tie, so it loads 1.
set enable [::a1::register u_seg_former.u_check.device_trim_en]
set enable_tie [[$enable findITerm D] getNet]
if {$enable_tie eq "NULL" || ![::a1::is_tie_net $enable_tie]} {
    error "[$enable getName] does not load a tie-low net"
}
set enable_out [::a1::output_net $enable]
lassign [::a1::centre $enable] x y
lassign [::a1::nearest_spare inv $x $y] inverter distance
puts [format "Device trim: %s, %.1f um from %s; D moves from %s" \
    [$inverter getName] $distance [$enable getName] [$enable_tie getName]]

# The enable's own output is reported, since its paths are the ones that
# come alive. The moved D input carries a constant and has no path.
set touched [list [$control_inverted getName] [$enable_out getName]]
foreach change $changes {
    lassign $change port spare pins source sinks
    lappend touched [$source getName] [[[lindex $sinks 0] getNet] getName]
}
set touched [lsort -unique $touched]
::a1::extract
::a1::report_slack "A0" $touched
if {[info exists ::env(ECO_A1_REPORT_ONLY)]} {
    exit
}

# ---------------------------------------------------------------------------
# Force miss: rewiring
# ---------------------------------------------------------------------------

set placed {}
foreach inst [$block getInsts] {
    lappend placed [list $inst [$inst getLocation] [$inst getOrient] [$inst getMaster]]
}

global_route -start_incremental

set eco_nets {}
foreach change $changes {
    lassign $change port spare pins source sinks
    set gated [odb::dbNet_create $block a1_force_miss_valid_$port]
    lappend eco_nets $source $gated [[lindex $sinks 0] getNet]

    # Spares and their ties are dont_touch, which odb honours on connect.
    $spare setDoNotTouch 0
    foreach pin $pins {
        set tie [[$spare findITerm $pin] getNet]
        $tie setDoNotTouch 0
        [$spare findITerm $pin] disconnect
        lappend eco_nets $tie
    }
    [$spare findITerm [lindex $pins 0]] connect $source
    [$spare findITerm [lindex $pins 1]] connect $control_inverted
    [$spare findITerm Y] connect $gated
    foreach term $sinks {
        $term disconnect
        $term connect $gated
    }
    $spare setDoNotTouch 1
}
lappend eco_nets $control_inverted

# Device-memory trim enable
set enable_net [odb::dbNet_create $block a1_device_trim_en]
$inverter setDoNotTouch 0
$enable_tie setDoNotTouch 0
[$enable findITerm D] disconnect
[$inverter findITerm Y] connect $enable_net
[$enable findITerm D] connect $enable_net
$inverter setDoNotTouch 1
lappend eco_nets $enable_tie $enable_net
set eco_nets [lsort -unique $eco_nets]

# The base layers stay: every cell keeps its place, orientation and master.
foreach entry $placed {
    lassign $entry inst location orient master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [$inst getMaster] ne $master} {
        error "the change moved or changed [$inst getName]"
    }
}
if {[llength [$block getInsts]] != [llength $placed]} {
    error "the change added or removed cells"
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

foreach net $eco_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/7_eco_a1_drc.rpt -verbose 1

# Tie nets keep their dont_touch, as the spare flow set it.
foreach net $eco_nets {
    if {[::a1::is_tie_net $net]} { $net setDoNotTouch 1 }
}

if {[env_var_equals USE_FILL 1]} {
    density_fill -rules $::env(FILL_CONFIG)
}
global_connect

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
file copy -force $::env(RESULTS_DIR)/a0_final.sdc $::env(RESULTS_DIR)/6_final.sdc

::a1::extract
::a1::report_slack "A1" [concat $touched [lmap change $changes {string cat a1_force_miss_valid_ [lindex $change 0]}]]
