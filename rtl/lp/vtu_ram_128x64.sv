// ---------------------------------------------------------------------------
// vtu_ram_128x64.sv    Single-port 128 x 64 SRAM wrapper, low-power version
// ---------------------------------------------------------------------------
//
// The macro's clock pin draws its energy at every edge, whether or not the
// macro is enabled. Here it sees an edge only in a cycle in which it is
// enabled: the wrapper gates the clock with the enable that also drives
// ce_in. The test enable opens the gate while scan shifts, so that the
// macro sees every shift clock, as in A0.

module vtu_ram_128x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gclk;

  vtu_clock_gate u_cg (
    .clk     (clk),
    .en      (ce),
    .test_en (test_en),
    .gclk    (gclk)
  );

  fakeram7_128x64 u_macro (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
