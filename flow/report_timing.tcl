# ---------------------------------------------------------------------------
# report_timing.tcl    Slack of a saved stage in the functional mode
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Sign-off's view of the mode: scan off, the tree built if the stage has one.
unset -nocomplain ::env(SCAN_EN_FREE)
if {[string match {[456]_*} $::env(REPORT_STAGE)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
if {[string match {5_*} $::env(REPORT_STAGE)] || [string match {6_*} $::env(REPORT_STAGE)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

foreach corner $::env(CORNERS) {
    puts "Corner $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
