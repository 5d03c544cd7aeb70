# ---------------------------------------------------------------------------
# a1_slack.tcl    Setup slack of the nets that respin A1 changes
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(A1_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Sign-off's view of the functional mode
unset -nocomplain ::env(SCAN_EN_FREE)
set routed [string match {[56]_*} $stage]
set ::clock_tree_built $routed
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
if {$routed} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Nets of the respin
# ---------------------------------------------------------------------------

# Force miss gates the lookup-valid term of each port's hit register, from
# the inverted output of CTRL[0]. Those nets keep the specification's
# reserve for a spare gate's wire. The device-memory trim enable changes
# only its D input, which carries a constant, and its paths through the trim
# logic to the stage C registers are timed in A0 already, so they need only
# to meet. Each item gives its worst pin.
set reserve [expr {[info exists ::env(A1_SLACK_MIN)] ? $::env(A1_SLACK_MIN) : 150}]
set items [list \
    [list force-miss    {^u_range_tlb\.g_port\[\d\]\.hit_q}          D  $reserve] \
    [list force-control {^u_csr\.ctrl_reserved\[0\]}                 QN $reserve] \
    [list trim-enable   {^u_seg_former\.u_check\.device_trim_en}      QN 0] \
    [list trim-point    {^u_seg_former\.u_check\.(trim_|c_keep|c_cut)} D  0]]

set lines {}
set failures 0
foreach item $items {
    lassign $item label pattern term least
    set found 0
    set worst inf
    set worst_name ""
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp $pattern $name] || [$inst findITerm $term] eq "NULL"} continue
        incr found
        set slack [get_property [get_pins "[string map {\\ \\\\} [$inst getName]]/$term"] slack_max]
        if {$slack < $worst} {
            set worst $slack
            set worst_name $name
        }
    }
    if {!$found} {
        incr failures
        lappend lines [format "%-8s %-14s %-52s %-3s %5s %9s %6s  %s" $stage $label "no register matches" - 0 - $least FAIL]
        continue
    }
    set verdict [expr {$worst >= $least ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    lappend lines [format "%-8s %-14s %-52s %-3s %5d %9.1f %6s  %s" $stage $label $worst_name $term $found $worst $least $verdict]
}

set handle [open $::env(A1_REPORT) w]
puts $handle [format "%-8s %-14s %-52s %-3s %5s %9s %6s  %s" Stage Change "Worst register" Pin Count "Slack ps" Needed Verdict]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
puts "A1 slack on $stage: $failures items short"
