// ---------------------------------------------------------------------------
// fakeregfile_128x64.sv    Simulation model of the 128 x 64 register file
// ---------------------------------------------------------------------------
//
// Written from the macro's Liberty and LEF pin lists: a read port on rclk
// and a write port with a bit mask on wclk, each with its own enable. Read
// data is registered at rclk and holds while ren_in is low. A read sees the
// word as it was before a write at the same edge; the macro's views do not
// define a read and a write of one word in one cycle, so the model stops the
// run with an error if both ports are enabled on one address at one edge.

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read and a write of one word at one edge are not defined
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in) begin
      $error("fakeregfile_128x64: read and write of word %0d at one edge", raddr_in);
    end
  end

endmodule
