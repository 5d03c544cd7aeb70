// ---------------------------------------------------------------------------
// read_in_write.sv    Bad copy of rtl/rf/vtu_ram_128x64.sv for rf-ram-test-bad
// ---------------------------------------------------------------------------
//
// The read port stays enabled in write cycles: ren is ce alone.

module vtu_ram_128x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic ren;
  logic wen;
  logic rgclk;
  logic wgclk;

  assign ren = ce;
  assign wen = ce & we;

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

  fakeregfile_128x64 u_macro (
    .rclk      (rgclk),
    .ren_in    (ren),
    .raddr_in  (addr),
    .rdata_out (rdata),
    .wclk      (wgclk),
    .wen_in    (wen),
    .waddr_in  (addr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
