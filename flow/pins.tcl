# ---------------------------------------------------------------------------
# pins.tcl    Pin edges by interface
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc port_names {patterns {except {}}} {
    set names {}
    foreach port [get_ports $patterns] {
        set name [get_name $port]
        if {$name ni $except} { lappend names $name }
    }
    return $names
}

proc span {low high size} {
    format "%.3f-%.3f" [expr {$low * $size}] [expr {$high * $size}]
}

# West and east pins stay between the macro rows, where M4 is free.
set band [span $::env(PIN_BAND_LOW) $::env(PIN_BAND_HIGH) $die_height]

# Descriptor in, trim report out
set_io_pin_constraint -pin_names [port_names {desc_* trim_*}] -region left:$band

# Segments out
set_io_pin_constraint -pin_names [port_names seg_*] -region right:$band

# Page walker, above the miss logic
set_io_pin_constraint -pin_names [port_names ptw_*] -region top:[span 0.35 0.65 $die_width]

# Scan, clocks and resets, AXI slave below the registers
set_io_pin_constraint -pin_names [port_names scan_*] -region bottom:[span 0.20 0.46 $die_width]
set clock_ports {clk rst_n axi_clk axi_rst_n}
set_io_pin_constraint -pin_names $clock_ports -region bottom:[span 0.47 0.53 $die_width]
set_io_pin_constraint -pin_names [port_names axi_* $clock_ports] -region bottom:[span 0.54 0.80 $die_width]
