# ---------------------------------------------------------------------------
# vtu_rf.toml    Sign-off configuration of the register-file version
# ---------------------------------------------------------------------------

include = "signoff/vtu_rf.limits.toml"
design  = "design_rf.json"

related_clocks = [["clk", "axi_clk"]]

[vars]
build = "build/vtu_rf"

[files]
synth = "$build/synth/vtu.v"
def   = "$build/final/vtu.def"
gds   = "$build/final/vtu.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

# ---------------------------------------------------------------------------
# Scan and resets
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "asynchronous resets, held inactive during shift"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so bit 0 of each response is 0"

[[allow]]
what   = "constant_output"
names  = ["trim_vl[8]"]
reason = "a trim point is the index of an element below vl, and vl is at most 256, so bit 8 of trim_vl is 0"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the registers are 32-bit words, and the slave ignores the byte offset in address bits 1 and 0"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"
