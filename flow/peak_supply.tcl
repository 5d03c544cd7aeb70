# ---------------------------------------------------------------------------
# peak_supply.tcl    Power and static drop with every SRAM clocked
# ---------------------------------------------------------------------------

# The workload's activity of each pin, from the sign-off run's power step,
# with SUPPLY_PEAK set, every SRAM clock pin and every gate in front of one
# takes the core clock's activity, and every SRAM enable is held high, as
# when every macro is enabled in every cycle. The other cells keep the
# workload's activity. SRAM power adds the specification's fixed figure of
# each macro.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SUPPLY_ODB)
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
read_spef $::env(SUPPLY_SPEF)
# The activity file sets each pin by density (transitions a second) and
# duty. Where the timer has no such commands, they are given here in terms
# of set_power_activity, per period of clk, which makes two transitions a
# period.
proc clock_periods {density} {
    expr {2.0 * $density / [lindex $::so::activity(clk) 0]}
}
if {[info commands ::sta::set_power_pin_activity] eq ""} {
    proc ::sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -activity [clock_periods $density] -duty $duty -clock clk
    }
    proc ::sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -activity [clock_periods $density] -duty $duty -clock clk
    }
}
namespace eval ::so {}
source $::env(SUPPLY_ACTIVITY)

set peak [expr {[info exists ::env(SUPPLY_PEAK)] && $::env(SUPPLY_PEAK)}]
set fixed_mw [dict create fakeram7_128x64 1.5 fakeregfile_128x64 1.5 fakeregfile_32x46 0.8]
lassign $::so::activity(clk) clock_rate clock_duty

if {$peak} {
    foreach macro [get_cells -filter "ref_name =~ fake*" *] {
        foreach {clock enable} {clk ce_in rclk ren_in wclk wen_in} {
            set pin [get_pins -quiet "[get_full_name $macro]/$clock"]
            if {$pin eq ""} continue
            sta::set_power_pin_activity $pin $clock_rate $clock_duty
            sta::set_power_pin_activity [get_pins "[get_full_name $macro]/$enable"] 0 1

            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            set cell [get_cells -of_objects $driver]
            if {[string match ICG* [get_property $cell ref_name]]} {
                sta::set_power_pin_activity [get_pins "[get_full_name $cell]/ENA"] 0 1
            }
            sta::set_power_pin_activity $driver $clock_rate $clock_duty
        }
    }
}

# ---------------------------------------------------------------------------
# Power of each instance
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set scene [sta::cmd_scene]
set total 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ \\\\} [$inst getName]]
    set cell [get_cells -quiet $name]
    if {$cell eq ""} continue
    set watts [lindex [sta::instance_power $cell $scene] 3]
    if {[dict exists $fixed_mw $master]} {
        set watts [expr {$watts + [dict get $fixed_mw $master] * 1e-3}]
        set macros [expr {$macros + $watts}]
    }
    set total [expr {$total + $watts}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
}

# ---------------------------------------------------------------------------
# Static drop of each rail
# ---------------------------------------------------------------------------

# M8 carries the block's supply pins, and the platform leaves it without
# resistance: this is the extraction rules' value.
set_layer_rc -layer M8 -resistance 8.4e-3
set supply 0.63
set report [open $::env(SUPPLY_REPORT) w]
puts $report [format "%s: %.2f mW, %.2f mW of it in the SRAMs" [expr {$peak ? "Every SRAM clocked" : "Workload"}] \
    [expr {$total * 1e3}] [expr {$macros * 1e3}]]
# Each rail is fed along its pin shapes on M8, at a point every 5 um, as
# the chip grid above feeds it.
set dbu [$block getDbUnitsPerMicron]
foreach {rail voltage} [list VDD $supply VSS 0] {
    foreach other {VDD VSS} value [list $supply 0] { set_pdnsim_net_voltage -net $other -voltage $value }
    set sources $::env(SUPPLY_REPORT).$rail.vsrc
    set handle [open $sources w]
    foreach port [[$block findNet $rail] getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M8"} continue
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                set size [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
                for {set x [expr {[$box xMin] / double($dbu) + 2.5}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + 5}]} {
                    puts $handle [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $voltage]
                }
            }
        }
    }
    close $handle
    set file $::env(SUPPLY_REPORT).$rail.csv
    analyze_power_grid -net $rail -corner slow -vsrc $sources -voltage_file $file
    set worst 0.0
    set handle [open $file]
    gets $handle
    while {[gets $handle line] >= 0} {
        set value [lindex [split $line ,] end]
        set drop [expr {abs($value - $voltage)}]
        if {$drop > $worst} { set worst $drop }
    }
    close $handle
    puts $report [format "%s: worst static drop %.2f mV, %.2f%% of %.2f V" $rail [expr {$worst * 1e3}] \
        [expr {100 * $worst / $supply}] $supply]
}
close $report
