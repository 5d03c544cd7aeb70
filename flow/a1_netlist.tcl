# ---------------------------------------------------------------------------
# a1_netlist.tcl    Netlist queries for the respin's nets
# ---------------------------------------------------------------------------

namespace eval ::a1 {}

# A register by its RTL name, whatever suffix synthesis gave it
proc ::a1::register {name} {
    foreach inst [$::block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {$plain eq $name || [string first "$name\$" $plain] == 0} {
            return $inst
        }
    }
    error "no register $name"
}

# Buffers keep a signal's sense and inverters flip it
proc ::a1::repeater_sense {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} { return 1 }
    if {[regexp {^(INV|CKINV)} $master]} { return 0 }
    return -1
}

proc ::a1::input_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    return NULL
}

proc ::a1::output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    return NULL
}

# Every net that carries the signal of a net, or its complement, through
# buffers and inverters: net -> 1 for the same sense, 0 for the complement
proc ::a1::equivalents {net} {
    set found [dict create $net 1]
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach current $front {
            set sense [dict get $found $current]
            foreach term [$current getITerms] {
                set inst [$term getInst]
                set kind [::a1::repeater_sense $inst]
                if {$kind < 0} continue
                set other [expr {[$term isOutputSignal] ? [::a1::input_net $inst] : [::a1::output_net $inst]}]
                if {$other eq "NULL" || [dict exists $found $other]} continue
                dict set found $other [expr {$kind ? $sense : !$sense}]
                lappend next $other
            }
        }
        set front $next
    }
    return $found
}

# Input pins of the combinational fan-in of a pin, to a given depth
proc ::a1::fanin {term depth} {
    set cone {}
    set front [list $term]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach sink $front {
            set net [$sink getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set inst [$driver getInst]
                if {[[$inst getMaster] isSequential]} continue
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && $input ni $cone} {
                        lappend cone $input
                        lappend next $input
                    }
                }
            }
        }
        set front $next
    }
    return $cone
}

# Input pins in the hit register's fan-in that take a port's lookup valid,
# past the last buffer or inverter: where the force-miss gate goes
proc ::a1::valid_sinks {port} {
    set hit    [::a1::register u_range_tlb.g_port\[$port\].hit_q]
    set looked [::a1::register u_range_tlb.g_port\[$port\].looked_up_q]
    set valid  [::a1::equivalents [[$looked findITerm D] getNet]]
    set cone   [::a1::fanin [$hit findITerm D] 4]
    set sinks {}
    dict for {net sense} $valid {
        foreach term [$net getITerms] {
            if {![$term isInputSignal] || $term ni $cone} continue
            set inst [$term getInst]
            if {[::a1::repeater_sense $inst] >= 0 && [dict exists $valid [::a1::output_net $inst]]} continue
            lappend sinks $term
        }
    }
    return $sinks
}
