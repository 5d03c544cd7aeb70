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

# Force miss gates the input of each port's lookup-valid register. The
# device-memory trim reads the three flags of each piece and the trim point,
# and joins the fault input of the trim logic (the fault bit of each port's
# translation register, bit 0 of its xlate_t).
set items {
    {force-miss   {^u_range_tlb\.g_port\[\d\]\.lookup_valid_q}   D}
    {trim-device  {^u_seg_former\.u_check\.trim_device\[}        {D QN}}
    {trim-start   {^u_seg_former\.u_check\.trim_at_start\[}      {D QN}}
    {trim-second  {^u_seg_former\.u_check\.trim_has_second\[}    {D QN}}
    {trim-point   {^u_seg_former\.u_check\.trim_elem}            {D QN}}
    {trim-fault   {^u_xlate_path\.t_tr_q\[(0|46)\]}              QN}
}
set least [expr {[info exists ::env(A1_SLACK_MIN)] ? $::env(A1_SLACK_MIN) : 150}]

set lines {}
set failures 0
foreach item $items {
    lassign $item label pattern terms
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp $pattern $name]} continue
        incr found
        foreach term $terms {
            set pin [get_pins "[string map {\\ \\\\} [$inst getName]]/$term"]
            set slack [get_property $pin slack_max]
            set verdict [expr {$slack >= $least ? "PASS" : "FAIL"}]
            if {$verdict eq "FAIL"} { incr failures }
            lappend lines [format "%-8s %-12s %-58s %-3s %9.1f  %s" $stage $label $name $term $slack $verdict]
        }
    }
    if {!$found} {
        incr failures
        lappend lines [format "%-8s %-12s %-58s %-3s %9s  %s" $stage $label "no register matches" - - FAIL]
    }
}

set handle [open $::env(A1_REPORT) w]
puts $handle [format "%-8s %-12s %-58s %-3s %9s  %s" Stage Change Register Pin "Slack ps" "At least $least"]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
puts "A1 slack on $stage: $failures below $least ps"
