#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# sample_netlist.py    Small scanned netlist for the scan shift check
# ---------------------------------------------------------------------------

import argparse
import os

# Chain 0 (clk) passes an input buffer and an inverter, and two of its flops
# sit behind a clock gate and four buffers, which the others lack. Chain 1
# holds two clk flops and then three axi_clk flops, as the design's last
# chain holds core flops ahead of the AXI domain's; it has an odd number of
# stages, so it inverts. Some cells are LVT.
NETLIST = """\
module vtu (clk, rst_n, axi_clk, axi_rst_n, scan_en, scan_in, scan_out, din, dout);
 input clk;
 input rst_n;
 input axi_clk;
 input axi_rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input din;
 output dout;

 wire se_0;
 wire se_1;
 wire si_0;
 wire q_0;
 wire q_1;
 wire q_1_n;
 wire q_2;
 wire q_3;
 wire q_4;
 wire q_5;
 wire q_6;
 wire q_7;
 wire q_8;
 wire q_9;
 wire d_0;
 wire d_1;
 wire d_2;
 wire d_3;
 wire d_4;
 wire d_5;
 wire d_6;
 wire d_7;
 wire enable;
 wire gated;
 wire clk_1;
 wire clk_2;
 wire clk_3;
 wire \\u_core/clk_leaf ;

 BUFx4_ASAP7_75t_R se_buffer_0 (.A(scan_en), .Y(se_0));
 BUFx4_ASAP7_75t_L se_buffer_1 (.A(scan_en), .Y(se_1));
 TIELOx1_ASAP7_75t_R enable_tie (.L(enable));
 ICGx1_ASAP7_75t_R \\u_core/u_gate  (.CLK(clk), .ENA(enable), .SE(se_0), .GCLK(gated));
 BUFx2_ASAP7_75t_R clock_buffer_1 (.A(gated), .Y(clk_1));
 BUFx2_ASAP7_75t_R clock_buffer_2 (.A(clk_1), .Y(clk_2));
 BUFx2_ASAP7_75t_R clock_buffer_3 (.A(clk_2), .Y(clk_3));
 BUFx2_ASAP7_75t_L clock_buffer_4 (.A(clk_3), .Y(\\u_core/clk_leaf ));

 NAND2xp5_ASAP7_75t_R logic_0 (.A(din), .B(q_4), .Y(d_0));
 NOR2xp33_ASAP7_75t_R logic_1 (.A(q_0), .B(din), .Y(d_1));
 XOR2xp5_ASAP7_75t_R logic_2 (.A(q_1), .B(q_3), .Y(d_2));
 AND2x2_ASAP7_75t_L logic_3 (.A(q_2), .B(din), .Y(d_3));
 OR2x2_ASAP7_75t_R logic_4 (.A(q_3), .B(q_0), .Y(d_4));
 INVx1_ASAP7_75t_R logic_5 (.A(q_7), .Y(d_5));
 NAND2xp5_ASAP7_75t_R logic_6 (.A(q_5), .B(din), .Y(d_6));
 XNOR2xp5_ASAP7_75t_R logic_7 (.A(q_6), .B(q_4), .Y(d_7));
 BUFx2_ASAP7_75t_R out_buffer (.A(q_7), .Y(dout));

 BUFx2_ASAP7_75t_R input_buffer (.A(scan_in[0]), .Y(si_0));
 SDFHx1_ASAP7_75t_R \\u_core/state_reg[0]  (.CLK(clk), .D(d_0), .SE(se_0), .SI(si_0), .QN(q_0));
 SDFHx1_ASAP7_75t_L \\u_core/state_reg[1]  (.CLK(clk), .D(d_1), .SE(se_0), .SI(q_0), .QN(q_1));
 INVx1_ASAP7_75t_R scan_inverter (.A(q_1), .Y(q_1_n));
 SDFHx1_ASAP7_75t_R \\u_core/state_reg[2]  (.CLK(\\u_core/clk_leaf ), .D(d_2), .SE(se_0), .SI(q_1_n), .QN(q_2));
 SDFHx2_ASAP7_75t_R \\u_core/state_reg[3]  (.CLK(\\u_core/clk_leaf ), .D(d_3), .SE(se_0), .SI(q_2), .QN(q_3));
 SDFHx1_ASAP7_75t_R \\u_core/state_reg[4]  (.CLK(clk), .D(d_4), .SE(se_0), .SI(q_3), .QN(q_4));
 BUFx2_ASAP7_75t_R output_buffer (.A(q_4), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R \\u_core/state_reg[5]  (.CLK(clk), .D(d_5), .SE(se_1), .SI(scan_in[1]), .QN(q_8));
 SDFHx1_ASAP7_75t_L \\u_core/state_reg[6]  (.CLK(clk), .D(d_6), .SE(se_1), .SI(q_8), .QN(q_9));
 SDFHx1_ASAP7_75t_R \\u_axi/state_reg[0]  (.CLK(axi_clk), .D(d_5), .SE(se_1), .SI(q_9), .QN(q_5));
 SDFHx1_ASAP7_75t_L \\u_axi/state_reg[1]  (.CLK(axi_clk), .D(d_6), .SE(se_1), .SI(q_5), .QN(q_6));
 SDFHx1_ASAP7_75t_R \\u_axi/state_reg[2]  (.CLK(axi_clk), .D(d_7), .SE(se_1), .SI(q_6), .QN(q_7));
 assign scan_out[1] = q_7;
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Write the sample scanned netlist.")
    parser.add_argument("output", help="netlist to write")
    args = parser.parse_args()

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(NETLIST)
    print(f"Sample netlist: {args.output} (2 chains, 10 scan flops)")


if __name__ == "__main__":
    main()
