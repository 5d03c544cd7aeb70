# ---------------------------------------------------------------------------
# a1_slack.tcl    Setup slack of the nets that respin A1 changes
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(A1_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/a1_netlist.tcl
set block [ord::get_db_block]

# Sign-off's view of the functional mode
unset -nocomplain ::env(SCAN_EN_FREE)
set routed [string match {[56]_*} $stage]
set ::clock_tree_built $routed
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
# Without -for_timing the extracted parasitics did not reach the slow
# corner's timing in this two-corner session: A0's hit registers read 264.3
# ps of slack at their D pins, and 96.5 ps with it.
if {$routed} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Nets of the respin
# ---------------------------------------------------------------------------

# Force miss gates the lookup-valid term of each port's hit register, from
# the inverted output of CTRL[0]. Those nets keep the specification's
# reserve for a spare gate's wire, taken at the pins where the gate goes: the
# compare paths into the same register pass no such pin. The device-memory
# trim enable changes only its D input, which carries a constant, and its
# paths through the trim logic to the stage C registers are timed in A0
# already, so they need only to meet. Each item gives its worst pin, by the
# worst path through it at the slow corner.
set reserve [expr {[info exists ::env(A1_SLACK_MIN)] ? $::env(A1_SLACK_MIN) : 150}]

proc pin_name {term} {
    string cat [string map {\\ \\\\} [[$term getInst] getName]] / [[$term getMTerm] getName]
}

proc registers_pins {pattern term} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp $pattern $name] || [$inst findITerm $term] eq "NULL"} continue
        lappend found [list $name [$inst findITerm $term]]
    }
    return $found
}

set force_miss {}
foreach port {0 1} {
    foreach sink [::a1::valid_sinks $port] {
        lappend force_miss [list "u_range_tlb.g_port\[$port\].hit_q" $sink]
    }
}
set items [list \
    [list force-miss    $force_miss valid $reserve] \
    [list force-control [registers_pins {^u_csr\.ctrl_reserved\[0\]} QN] QN $reserve] \
    [list trim-enable   [registers_pins {^u_seg_former\.u_check\.device_trim_en} QN] QN 0] \
    [list trim-point    [registers_pins {^u_seg_former\.u_check\.(trim_|c_keep|c_cut)} D] D 0]]

set lines {}
set failures 0
foreach item $items {
    lassign $item label pins term least
    set worst inf
    set worst_name ""
    foreach entry $pins {
        lassign $entry name pin
        set paths [find_timing_paths -through [get_pins [pin_name $pin]] -path_delay max -scenes slow \
            -group_path_count 1]
        if {![llength $paths]} continue
        set slack [get_property [lindex $paths 0] slack]
        if {$slack < $worst} {
            set worst $slack
            set worst_name $name
        }
    }
    if {$worst_name eq ""} {
        incr failures
        set reason [expr {[llength $pins] ? "no timed path" : "no register matches"}]
        lappend lines [format "%-8s %-14s %-52s %-5s %5d %9s %6s  %s" $stage $label $reason $term [llength $pins] - $least FAIL]
        continue
    }
    set verdict [expr {$worst >= $least ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    lappend lines [format "%-8s %-14s %-52s %-5s %5d %9.1f %6s  %s" $stage $label $worst_name $term [llength $pins] $worst $least $verdict]
}

set handle [open $::env(A1_REPORT) w]
puts $handle [format "%-8s %-14s %-52s %-5s %5s %9s %6s  %s" Stage Change "Worst register" Pin Count "Slack ps" Needed Verdict]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
puts "A1 slack on $stage: $failures items short"
