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
# Spare cell use
# ---------------------------------------------------------------------------

proc is_tie_net {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc is_spare {inst} {
    regexp {^spare_\d+_} [$inst getName]
}

# Loads of a net, leaving out the spare inputs that a tie feeds or the scan
# path that a spare flop drives. Hold repair puts buffers into the scan
# path, so the path is followed through them to the next SI.
proc loads {net skip} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set pin  [[$term getMTerm] getName]
        if {$skip eq "spares" && [is_spare $inst]} continue
        if {$skip eq "chain" && $pin eq "SI"} continue
        if {$skip eq "chain" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[loads [$out getNet] chain]
                }
            }
            continue
        }
        lappend found [$inst getName]/$pin
    }
    foreach port [$net getBTerms] {
        if {$skip eq "chain" && [string match scan_out* [$port getName]]} continue
        lappend found [$port getName]
    }
    return $found
}

# A spare is used once an input has left its tie or its output drives a
# load. A spare flop sits in a scan chain, so its SI, SE and CLK inputs and
# its output to the next SI never count. A tie counts as used only when it
# feeds a cell that is not a spare.
proc spare_use {inst} {
    set master [[$inst getMaster] getName]
    set skip [expr {[string match TIE* $master] ? "spares" : ([string match SDF* $master] ? "chain" : "")}]
    set outputs {}
    set moved 0
    foreach term [$inst getITerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        set net [$term getNet]
        if {[$term isOutputSignal]} {
            if {$net ne "NULL" && [llength [loads $net $skip]]} { lappend outputs [$net getName] }
        } elseif {!($skip eq "chain" && [[$term getMTerm] getName] in {SI SE CLK})} {
            if {$net eq "NULL" || ![is_tie_net $net]} { set moved 1 }
        }
    }
    if {![llength $outputs] && !$moved} { return "" }

    # The respin's nets are named after their function by the ECO script.
    foreach net $outputs {
        if {[regexp {^a1_force_miss_valid_(\d+)$} $net -> port]} { return "force miss port $port" }
        if {$net eq "a1_device_trim_en"} { return "device-trim enable" }
    }
    if {[llength $outputs]} { return "drives [join $outputs { }]" }
    return "inputs moved"
}

proc write_spare_map {path} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set handle [open $path w]
    puts $handle "name,type,x_um,y_um,clock_net,use"
    foreach inst [$block getInsts] {
        if {![is_spare $inst]} continue
        lassign [$inst getLocation] x y
        set clock ""
        set pin [$inst findITerm CLK]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            set clock [[$pin getNet] getName]
        }
        puts $handle [format "%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $clock [spare_use $inst]]
    }
    close $handle
}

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
    # Every layer that the block uses is obstructed over the whole block, so
    # the chip routes over it on M9 alone and A1, whose new wires lie in A0's
    # gaps, keeps the same abstract.
    write_abstract_lef -bloat_occupied_layers $folder/vtu.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $folder/vtu.v
    write_sdc -no_timestamp $folder/vtu_func.sdc

    # -----------------------------------------------------------------------
    # Spare cell map
    # -----------------------------------------------------------------------

    write_spare_map $folder/vtu_spares.csv
}
