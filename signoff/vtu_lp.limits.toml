# ------------------------------------------------------------------
# vtu_lp.limits.toml    Quillwort-VTU low-power version: sign-off limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
corner                     = "SS"
macro_mw.fakeram7_128x64   = 1.5
macro_mw.fakeregfile_32x46 = 0.8

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 2.222
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

[[timing.port]]
name      = ["desc_*", "trim_*", "seg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "ptw_*"
modes     = ["func"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 1.100]
output_ns = [0.0, 1.100]

[[timing.port]]
name       = "*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# ------------------------------------------------------------------
# Latency and throughput
# ------------------------------------------------------------------

[[goal]]
figure = "bench_range_hit_latency"
max    = 12

[[goal]]
figure = "bench_page_hit_latency"
max    = 15

[[goal]]
figure = "bench_strided_extra_cycles"
max    = 0

[[goal]]
figure = "bench_unit_extra_cycles"
max    = 0

# ------------------------------------------------------------------
# Outline and pins of A0, and the power of the low-power version
# ------------------------------------------------------------------

# A0's die, whose limit is 28,600 um2, so that the version drops into A0's
# place in the tile.
[[goal]]
figure = "die_area_um2"
max    = 28600

# Power in mode func at SS with the activity of the testbench's workload
# run, the fixed macro power above included: at most 55 mW, against
# A0's 98.7 mW.
[[goal]]
figure = "power_mw"
max    = 55
