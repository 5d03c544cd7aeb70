# ---------------------------------------------------------------------------
# func.sdc    Functional mode constraints (ps, fF)
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The core clock's period is 1111 ps (900 MHz) for A0 and A1. The 1 GHz
# speed grade sets CLK_PERIOD to 1000, as a Tcl variable in sign-off and in
# the environment in the layout flow. The AXI clock runs at half the rate.
if {[info exists ::CLK_PERIOD]} {
    set core_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
    set core_period $::env(CLK_PERIOD)
} else {
    set core_period 1111
}
set axi_period [expr {2 * $core_period}]

create_clock -name clk     -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk]
create_clock -name axi_clk -period $axi_period  -waveform [list 0 $core_period] [get_ports axi_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM and register-file macros have typical views only.
set sram_cells [get_lib_cells */fake*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan shift is off in this mode. The layout flow sets SCAN_EN_FREE to time
# the scan paths too, so that they get hold repair at the functional clock.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival axi_clk]

# ---------------------------------------------------------------------------
# Core clock: descriptor and trim report (west)
# ---------------------------------------------------------------------------

set west_inputs  [get_ports {desc_* trim_*} -filter "direction == input"]
set west_outputs [get_ports {desc_* trim_*} -filter "direction == output"]

set_input_delay  {*}$core_clock -max 500 $west_inputs
set_input_delay  {*}$core_clock -min 0   $west_inputs
set_output_delay {*}$core_clock -max 450 $west_outputs
set_output_delay {*}$core_clock -min 0   $west_outputs

# ---------------------------------------------------------------------------
# Core clock: segments (east)
# ---------------------------------------------------------------------------

set east_inputs  [get_ports seg_* -filter "direction == input"]
set east_outputs [get_ports seg_* -filter "direction == output"]

set_input_delay  {*}$core_clock -max 500 $east_inputs
set_input_delay  {*}$core_clock -min 0   $east_inputs
set_output_delay {*}$core_clock -max 450 $east_outputs
set_output_delay {*}$core_clock -min 0   $east_outputs

# ---------------------------------------------------------------------------
# Core clock: page walker (north)
# ---------------------------------------------------------------------------

set walker_inputs  [get_ports ptw_* -filter "direction == input"]
set walker_outputs [get_ports ptw_* -filter "direction == output"]

set_input_delay  {*}$core_clock -max 610 $walker_inputs
set_input_delay  {*}$core_clock -min 0   $walker_inputs
set_output_delay {*}$core_clock -max 610 $walker_outputs
set_output_delay {*}$core_clock -min 0   $walker_outputs

# ---------------------------------------------------------------------------
# AXI clock: configuration slave (south)
# ---------------------------------------------------------------------------

set axi_inputs  [get_ports axi_* -filter "direction == input && name != axi_clk && name != axi_rst_n"]
set axi_outputs [get_ports axi_* -filter "direction == output"]

set_input_delay  {*}$axi_clock -max 1100 $axi_inputs
set_input_delay  {*}$axi_clock -min 0    $axi_inputs
set_output_delay {*}$axi_clock -max 1100 $axi_outputs
set_output_delay {*}$axi_clock -min 0    $axi_outputs

# ---------------------------------------------------------------------------
# Scan (south), 40% of the clock period at each end of a chain, rounded up
# to the ps. Chain 16 starts on core flops and ends on the AXI domain's, so
# its input takes the core clock and its output the AXI clock.
# ---------------------------------------------------------------------------

set core_scan_budget [expr {(4 * $core_period + 9) / 10}]
set axi_scan_budget  [expr {(4 * $axi_period + 9) / 10}]

set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

set_input_delay  {*}$core_clock -max $core_scan_budget $core_scan_inputs
set_input_delay  {*}$core_clock -min 0   $core_scan_inputs
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0   $core_scan_outputs

set_output_delay {*}$axi_clock -max $axi_scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$axi_clock -min 0   [get_ports {scan_out[16]}]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# Both resets are asynchronous and reach only the first and second stages
# of their synchronizers, so the wire to them is bounded and has no hold check.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
