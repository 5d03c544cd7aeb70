// ---------------------------------------------------------------------------
// vtu_ram_128x64.sv    128 x 64 page-TLB memory on a two-port register file,
//                      register-file version
// ---------------------------------------------------------------------------
//
// The page TLB uses each memory as a single port: in an enabled cycle it
// either reads or writes the word at addr. Here that port is spread over
// the register file's read and write ports. A read cycle (ce high, we low)
// enables the read port alone, a write cycle (ce and we high) the write
// port alone, so the two ports are never enabled in the same cycle and a
// read never meets a write on one address. In a write cycle, and in a cycle
// that is not enabled, the read port is idle and rdata keeps the word last
// read, as the single-port SRAM's read data does.
//
// Every write stores the whole word, as on the single-port SRAM, so the
// write mask is held at all ones: it takes a constant and no timing.
//
// Each clock pin of the macro draws its energy at every edge, whether or not
// its port is enabled. The read clock sees an edge only in a read cycle and
// the write clock only in a write cycle: each is gated with the enable of its
// own port. The test enable opens both gates while scan shifts, so that the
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

  logic ren;
  logic wen;
  logic rgclk;
  logic wgclk;

  assign ren = ce & ~we;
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
