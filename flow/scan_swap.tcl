# ---------------------------------------------------------------------------
# scan_swap.tcl    Plain flops to scan flops
# ---------------------------------------------------------------------------

set block   [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "no scan_en net"
}

# The reset synchronizers stay out of the chains: shifting through them
# would pulse the resets of their domains.
set handle [open $::env(RESET_SYNC_LIST)]
set synchronizers [split [string trim [read $handle]]]
close $handle

proc in_synchronizer {name synchronizers} {
    foreach prefix $synchronizers {
        if {[string first "$prefix/" $name] == 0 || [string first "$prefix." $name] == 0} { return 1 }
    }
    return 0
}

# The floorplan held every register against the removal of dead logic,
# which is done by now.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} { $inst setDoNotTouch 0 }
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
        continue
    }
    if {[in_synchronizer [$inst getName] $synchronizers]} {
        incr kept
        continue
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
        error "no scan twin for [[$inst getMaster] getName]"
    }

    # The twin has more pins, so it replaces the flop under the same name.
    set name [$inst getName]
    set connections {}
    foreach term {CLK D QN} {
        dict set connections $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {term net} $connections {
        if {$net ne "NULL"} { [$inst findITerm $term] connect $net }
    }
    [$inst findITerm SE] connect $scan_en
    incr swapped
}

puts "Scan: $swapped flops swapped to SDFH, $kept synchronizer flops left out"
