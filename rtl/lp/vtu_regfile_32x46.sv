// ---------------------------------------------------------------------------
// vtu_regfile_32x46.sv    Two-port 32 x 46 register file wrapper,
//                         low-power version
// ---------------------------------------------------------------------------
//
// Each clock pin of the macro draws its energy at every edge, whether or
// not its port is enabled. Here the read clock sees an edge only in a
// cycle that reads, and the write clock only in one that writes: each is
// gated with the enable of its own port. The test enable opens both gates
// while scan shifts, as in A0.

module vtu_regfile_32x46 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata
);

  logic rgclk;
  logic wgclk;

  vtu_clock_gate u_cg_read (
    .clk     (clk),
    .en      (ren),
    .test_en (test_en),
    .gclk    (rgclk)
  );

  vtu_clock_gate u_cg_write (
    .clk     (clk),
    .en      (wen),
    .test_en (test_en),
    .gclk    (wgclk)
  );

  fakeregfile_32x46 u_macro (
    .rclk      (rgclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (wgclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}})
  );

endmodule
