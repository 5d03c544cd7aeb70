# ---------------------------------------------------------------------------
# synth.tcl    gatesyn synthesis of vtu
# ---------------------------------------------------------------------------
#
# gatesyn tools/synth.tcl OUT_DIR LANES FILE_LIST SDC VT...

lassign $argv out_dir lanes file_list sdc_file
set vt_list   [lrange $argv 4 end]
set lib_dir   $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# ---------------------------------------------------------------------------
# Libraries, slow corner
# ---------------------------------------------------------------------------

foreach vt $vt_list {
    foreach {group release} {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$release.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeregfile_32x46.lib
if {[info exists env(SYNTH_MACROS)]} {
    foreach macro $env(SYNTH_MACROS) {
        read_liberty $lib_dir/$macro.lib
    }
}

# Fractional drives crowd the pins. DFFHQx4 and the low-active and latch
# cells have no scan twin, and scan flops go in after the floorplan. A level
# can bar more cells through SYNTH_DONT_USE.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
if {[info exists env(SYNTH_DONT_USE)]} {
    lappend dont_use {*}$env(SYNTH_DONT_USE)
}
set_dont_use $dont_use

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set sources {}
set includes {}
set list_dir [file dirname $file_list]
foreach line [split [string trim [read [set handle [open $file_list]]]] "\n"] {
    set line [string trim [regsub {//.*$|#.*$} $line {}]]
    if {$line eq ""} continue
    # Paths count from the project's root, or else from the list's folder.
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
        lappend includes [expr {[file isdirectory $folder] ? $folder : [file join $list_dir $folder]}]
        continue
    }
    lappend sources [expr {[file exists $line] ? $line : [file join $list_dir $line]}]
}
close $handle

set include_options {}
foreach folder $includes { lappend include_options -include $folder }

# Registers stay as written, so the sign-off RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The reset synchronizers stay a module of their own, so that later steps
# can find their flops by the module's name.
set_keep_hierarchy vtu_reset_sync

read_rtl -top vtu -parameter LANES=$lanes {*}$include_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

# The placed design loses about a tenth of the period to wires and buffers
# that the estimate does not see, so synthesis aims at 90% of it.
set_layout_estimate -figures {aim 0.9}
synthesize -effort high -stages $out_dir/stages

report_results            > $out_dir/synth_results.txt
report_cell_usage -flat   > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_estimate           > $out_dir/synth_estimate.txt

write_netlist $out_dir/vtu.v

# Instances of the synchronizer module, for the scan steps
set netlist [read [set handle [open $out_dir/vtu.v]]]
close $handle
set handle [open $out_dir/reset_sync_instances.txt w]
# A parameterized module gets a suffix: vtu_reset_sync$N or vtu_reset_sync__HASH.
foreach {match name} [regexp -all -inline {\n\s*vtu_reset_sync(?:\$\S*|__\S*)?\s+(\S+)\s*\(} $netlist] {
    puts $handle $name
}
close $handle
