# ---------------------------------------------------------------------------
# views.tcl    Hand-off views of the final layout, one corner a run
# ---------------------------------------------------------------------------

# Each corner is written in a session of its own: with several corners
# loaded, a fast view takes on the slow clock-to-output times.
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_DIR)
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]

foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# ---------------------------------------------------------------------------
# Constraints for the views
# ---------------------------------------------------------------------------

# The driving cell on the clock ports would be counted into every arc of
# the model, so the views are made from the constraints without it.
set handle [open $::env(PROJECT_ROOT)/constraints/func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*set_driving_cell}]
close $handle
set view_sdc $folder/func_$corner.views.sdc
set handle [open $view_sdc w]
puts $handle [join $lines "\n"]
close $handle

unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $view_sdc
file delete $view_sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set spef $folder/vtu.spef
write_spef $spef
read_spef $spef
write_timing_model -library_name vtu_$corner $folder/vtu_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef $folder/vtu.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $folder/vtu.v
    write_sdc -no_timestamp $folder/vtu.sdc
}
