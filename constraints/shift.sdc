# ---------------------------------------------------------------------------
# shift.sdc    Scan shift mode constraints (ps, fF)
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk     -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]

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

# Every scan flop selects its scan input in this mode.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival axi_clk]

# ---------------------------------------------------------------------------
# Core clock ports, 40% of the period each way. Chain 16 starts on core
# flops and ends on the AXI domain's, so its input is a core clock port and
# its output an AXI clock port.
# ---------------------------------------------------------------------------

set core_inputs  [get_ports {desc_* trim_* seg_* ptw_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]} -filter "direction == input"]
set core_outputs [get_ports {desc_* trim_* seg_* ptw_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]} -filter "direction == output"]

set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# ---------------------------------------------------------------------------
# AXI clock ports, 40% of the period each way
# ---------------------------------------------------------------------------

set axi_inputs  [get_ports {axi_*} -filter "direction == input && name != axi_clk && name != axi_rst_n"]
set axi_outputs [get_ports {axi_* scan_out[16]} -filter "direction == output"]

set_input_delay  {*}$axi_clock -max 4000 $axi_inputs
set_input_delay  {*}$axi_clock -min 0    $axi_inputs
set_output_delay {*}$axi_clock -max 4000 $axi_outputs
set_output_delay {*}$axi_clock -min 0    $axi_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# Both resets are asynchronous and reach only the first and second stages
# of their synchronizers, so the wire to them is bounded and has no hold check.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
