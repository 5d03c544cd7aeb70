# ---------------------------------------------------------------------------
# views.tcl    Hand-off views of the final layout, one corner a run
# ---------------------------------------------------------------------------

# Each corner is written in a session of its own: with several corners
# loaded, a fast view takes on the slow clock-to-output times.
set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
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
set handle [open $::env(PROJECT_ROOT)/constraints/$mode.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*set_driving_cell}]
close $handle
set view_sdc $folder/${mode}_$corner.views.sdc
set handle [open $view_sdc w]
puts $handle [join $lines "\n"]
close $handle

unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $view_sdc
file delete $view_sdc

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# The shift mode gives its constraints alone.
if {$mode ne "func"} {
    write_sdc -no_timestamp $folder/vtu_$mode.sdc
} else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $folder/vtu_$corner.spef
    write_spef $spef
    read_spef $spef
    write_timing_model -library_name vtu_$corner $folder/vtu_$corner.lib
}

if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef $folder/vtu.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $folder/vtu.v
    write_sdc -no_timestamp $folder/vtu_func.sdc

    # -----------------------------------------------------------------------
    # Spare cell map
    # -----------------------------------------------------------------------

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set handle [open $folder/vtu_spares.csv w]
    puts $handle "name,type,x_um,y_um,clock_net"
    foreach inst [$block getInsts] {
        if {![regexp {^spare_\d+_} [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set clock ""
        set pin [$inst findITerm CLK]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            set clock [[$pin getNet] getName]
        }
        puts $handle [format "%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $clock]
    }
    close $handle
}
