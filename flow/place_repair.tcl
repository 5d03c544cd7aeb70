# ---------------------------------------------------------------------------
# place_repair.tcl    Setup repair on the placement, ideal clocks
# ---------------------------------------------------------------------------

# The stock flow sizes for slew and load alone until the tree stands. The
# scan flops come in at the plain flops' drives, so first stages such as
# the range TLB's VPN copies would reach the tree short by 150 ps or more.
estimate_parasitics -placement
repair_timing_helper -setup

# Setup repair may take out the buffer of an input whose only loads are
# asynchronous clears, such as rst_n. Each input port but the clocks gets
# one buffer back beside its pin, for the port's own drive. Unread inputs
# (the AXI byte offset) get none, since a buffer there would drive nothing.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set restored 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk axi_clk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq $master} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    # A bit of a bus gives its index after an underscore: a bracket inside
    # an instance name is escaped differently by the netlist and the SPEF.
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master input_buffer_$name]
    set output [odb::dbNet_create $block ${name}_buffered]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} { $pin connect $net }
        if {[$pin isOutputSignal]} { $pin connect $output }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min([$box xMin], [$core xMax] - 1000))}] \
        [expr {max([$core yMin], min([$box yMin], [$core yMax] - 1000))}]
    $buffer setPlacementStatus PLACED
    incr restored
}
global_connect
puts "Place repair: $restored input ports buffered again"

# Every input buffer is then set beside its pin, and the detailed placement
# that follows legalizes it as near as the rows allow (on A0, half of them
# within 3.3 um). The hand-off timing model then follows the netlist: with
# the buffers where the placer had put them, A0's setup arc of trim_ready,
# whose buffer stood 21 um from its pin, was 7.3 ps optimistic at SS. The
# buffers are kept from later repair, whose logic remapping once took the
# buffer of trim_ready out and left the port driving a gate.
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk axi_clk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min([$box xMin], [$core xMax] - 1000))}] \
        [expr {max([$core yMin], min([$box yMin], [$core yMax] - 1000))}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr moved
}
puts "Place repair: $moved input buffers moved beside their pins"
