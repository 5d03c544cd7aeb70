# ---------------------------------------------------------------------------
# unmatched.sdc    Constraints with a port name that matches nothing
# ---------------------------------------------------------------------------

create_clock -name clk     -period 1111 [get_ports clk]
create_clock -name axi_clk -period 2222 [get_ports axi_clk]
set_input_delay -clock clk -max 500 [get_ports desc_valdi]
