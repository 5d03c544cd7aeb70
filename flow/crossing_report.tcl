# ---------------------------------------------------------------------------
# crossing_report.tcl    Page-TLB address and read-data crossing delays
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(CROSSING_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Sign-off's view of the functional mode, with ideal clocks at placement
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
# Worst path of each page-TLB macro
# ---------------------------------------------------------------------------

# Address: arrival at the macro's (read) address pins, from the register
# that launches the lookup. Read data: delay from the macro's read data pin
# to the first register, taken from the worst path through the read data.
proc point_arrival {path pin_name} {
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $pin_name} {
            return [get_property $point arrival]
        }
    }
    error "path has no point at $pin_name"
}

set lines {}
set address_worst 0
set data_worst 0
set count 0
foreach macro [get_cells -filter "ref_name =~ *128x64" *] {
    set name [get_full_name $macro]
    set address_pins [get_pins -quiet "$name/raddr_in*"]
    if {$address_pins eq ""} { set address_pins [get_pins "$name/addr_in*"] }
    set data_pins [get_pins -quiet "$name/rdata_out*"]
    if {$data_pins eq ""} { set data_pins [get_pins "$name/rd_out*"] }

    set address_path [lindex [find_timing_paths -to $address_pins -path_delay max -group_path_count 1] 0]
    set address_arrival [get_property $address_path arrival]
    set address_slack [get_property $address_path slack]
    set address_start [get_full_name [get_property $address_path startpoint]]

    set data_path [lindex [find_timing_paths -through $data_pins -path_delay max -group_path_count 1] 0]
    set data_pin ""
    foreach point [get_property $data_path points] {
        set pin [get_property $point pin]
        if {[lsearch -exact $data_pins $pin] >= 0} { set data_pin [get_full_name $pin] }
    }
    if {$data_pin eq ""} { error "$name: worst read path found no read data pin" }
    set data_delay [expr {[get_property $data_path arrival] - [point_arrival $data_path $data_pin]}]
    set data_slack [get_property $data_path slack]
    set data_end [get_full_name [get_property $data_path endpoint]]

    lappend lines [format "%-52s %8.1f %8.1f %8.1f %8.1f  %s -> %s" $name $address_arrival $address_slack \
        $data_delay $data_slack $address_start $data_end]
    set address_worst [expr {max($address_worst, $address_arrival)}]
    set data_worst [expr {max($data_worst, $data_delay)}]
    incr count
}

set handle [open $::env(CROSSING_REPORT) w]
puts $handle "Page-TLB crossings at $stage, ps at the slow corner"
puts $handle [format "%-52s %8s %8s %8s %8s  %s" Macro "Addr arr" "Slack" "Data dly" "Slack" "Address start -> read data end"]
puts $handle [join [lsort $lines] "\n"]
puts $handle [format "Worst of %d macros: address arrival %.1f ps, read data to register %.1f ps" $count $address_worst $data_worst]
close $handle
puts [format "Crossings on %s: %d macros, address arrival up to %.1f ps, read data to register up to %.1f ps" \
    $stage $count $address_worst $data_worst]
