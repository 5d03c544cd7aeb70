# ---------------------------------------------------------------------------
# path_groups.tcl    Failing setup endpoints by path group, with the clock's share
# ---------------------------------------------------------------------------

# The final layout at the slow corner in the functional mode, with its
# parasitics, the full derates and uncertainty, at the core clock period
# that CLK_PERIOD gives (func.sdc). Each failing endpoint's worst path is
# put in one group, by the first rule that matches, in this order:
#
#   ports                a path from or to a block port
#   axi                  a path launched or captured by axi_clk
#   page_tlb_macro_read  a path launched at an SRAM of the page TLB
#   page_tlb             other paths that end in the page TLB
#   range_tlb            paths that end in the range TLB
#   lane_adders          paths that end in the lanes or the translation path
#   page_detector        paths that end in the page detector
#   segment_former       paths that end in the segment former or output stage
#   other                the rest (queue, sequencer, walker interface)
#
# For each group the report gives the count, the worst slack, and the
# clock's share of the worst path: launch and capture latency, and the
# cost of on-chip variation on the part of the tree the two do not share.

set corner slow
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(PATHS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
read_spef $::env(PATHS_SPEF)

set report [open $::env(PATHS_REPORT) w]
proc say {text} {
    puts $text
    puts $::report $text
}

proc on_macro {pin} {
    if {[$pin is_top_level_port]} { return 0 }
    [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

proc group_of {start end launch capture} {
    set start_name [get_full_name $start]
    set end_name   [get_full_name $end]
    if {[$start is_top_level_port] || [$end is_top_level_port]} { return ports }
    if {$launch eq "axi_clk" || $capture eq "axi_clk"} { return axi }
    if {[on_macro $start] && [string match u_page_tlb.* $start_name]} { return page_tlb_macro_read }
    # Flat names keep the hierarchy with dots.
    foreach {pattern group} {
        u_page_tlb.*      page_tlb
        u_range_tlb.*     range_tlb
        g_lane*.u_lane.*  lane_adders
        u_xlate_path.*    lane_adders
        u_page_detector.* page_detector
        u_seg_former.*    segment_former
        u_output.*        segment_former
    } {
        if {[string match $pattern $end_name]} { return $group }
    }
    return other
}

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------

proc mean {values} {
    if {![llength $values]} { return 0.0 }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set flop_latency {}
set macro_latency {}
set clock_late {}
set clock_early {}
foreach pin [concat [all_registers -rise_clock clk -clock_pins] [all_registers -rise_clock axi_clk -clock_pins]] {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} { error "no clock arrival at [get_full_name $pin]" }
    dict set clock_late  [get_full_name [$pin instance]] $late
    dict set clock_early [get_full_name [$pin instance]] $early
    if {[get_full_name [get_property $pin clocks]] ne "clk"} continue
    if {[on_macro $pin]} {
        lappend macro_latency $late
        dict set macro_pins [get_full_name $pin] $late
    } else {
        lappend flop_latency $late
    }
}
say [format "Period %s ps, slow corner, late clock arrival (derated)" $::core_period]
say [format "  clk flops:        %5d pins, mean %.1f ps, min %.1f, max %.1f" [llength $flop_latency] \
    [mean $flop_latency] [tcl::mathfunc::min {*}$flop_latency] [tcl::mathfunc::max {*}$flop_latency]]
if {[llength $macro_latency]} {
    say [format "  SRAM clock pins:  %5d pins, mean %.1f ps (%.1f after the flops), max %.1f" [llength $macro_latency] \
        [mean $macro_latency] [expr {[mean $macro_latency] - [mean $flop_latency]}] [tcl::mathfunc::max {*}$macro_latency]]
}

# ---------------------------------------------------------------------------
# Failing endpoints
# ---------------------------------------------------------------------------

# A clock gate is no register: its arrival is read at its clock pin.
proc clock_arrival {arrivals inst side} {
    set name [get_full_name $inst]
    if {[dict exists $arrivals $name]} { return [dict get $arrivals $name] }
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} { error "no clock pin on $name" }
    get_property $pin arrival_${side}_rise
}

set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0.0 -sort_by_slack]
set groups {}
foreach end $ends {
    set path    [$end path]
    set start   [get_property $end startpoint]
    set finish  [get_property $end endpoint]
    set slack   [get_property $end slack]
    set launch  [get_full_name [get_property $end startpoint_clock]]
    set capture [get_full_name [get_property $end endpoint_clock]]
    set group   [group_of $start $finish $launch $capture]
    # Launch at the late arrival of the start register's clock pin, capture
    # at the early arrival of the end register's; a port has neither.
    set launch_latency  0.0
    set capture_latency 0.0
    if {![$start is_top_level_port]} { set launch_latency [clock_arrival $clock_late [$start instance] max] }
    if {![$finish is_top_level_port]} { set capture_latency [clock_arrival $clock_early [$finish instance] min] }
    # The path end's own figure is in seconds.
    set crpr [expr {[$end check_crpr] * 1e12}]
    dict lappend groups $group [list $slack [get_full_name $start] [get_full_name $finish] \
        $launch_latency $capture_latency $crpr]
}

say ""
say [format "%d failing setup endpoints" [llength $ends]]
say [format "%-20s %6s %9s %9s %9s %9s %9s" group count worst total launch capture crpr]
foreach group {ports axi page_tlb_macro_read page_tlb range_tlb lane_adders page_detector segment_former other} {
    if {![dict exists $groups $group]} {
        say [format "%-20s %6d %9s" $group 0 -]
        continue
    }
    set entries [dict get $groups $group]
    set worst [lindex [lsort -real -index 0 $entries] 0]
    set total 0.0
    foreach entry $entries { set total [expr {$total + [lindex $entry 0]}] }
    lassign $worst slack start finish launch_latency capture_latency crpr
    say [format "%-20s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $group [llength $entries] $slack $total \
        $launch_latency $capture_latency $crpr]
}

# ---------------------------------------------------------------------------
# SRAM paths, failing or not
# ---------------------------------------------------------------------------

# The SRAM clock pins arrive later than the flops, which helps the paths
# into the macros and costs the paths out of them.
set macros [get_cells -filter "ref_name =~ fake*"]
say ""
say [format "%-20s %9s %9s  %s" "SRAM paths" setup hold "worst setup path"]
foreach {label side} {read -from write -to} {
    set setup [lindex [sta::find_timing_paths -path_delay max $side $macros -group_path_count 1 -sort_by_slack] 0]
    set hold  [lindex [sta::find_timing_paths -path_delay min $side $macros -group_path_count 1 -sort_by_slack] 0]
    if {$setup eq "" || $hold eq ""} { error "no SRAM $label path" }
    say [format "%-20s %9.1f %9.1f  %s -> %s" "SRAM $label" [get_property $setup slack] [get_property $hold slack] \
        [get_full_name [get_property $setup startpoint]] [get_full_name [get_property $setup endpoint]]]
}

say ""
say "Worst path of each group"
foreach group [dict keys $groups] {
    lassign [lindex [lsort -real -index 0 [dict get $groups $group]] 0] slack start finish
    say [format "  %-20s %8.1f  %s -> %s" $group $slack $start $finish]
}
close $report
