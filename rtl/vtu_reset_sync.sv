// ---------------------------------------------------------------------------
// vtu_reset_sync.sv    Reset synchronizer of one clock domain
// ---------------------------------------------------------------------------

module vtu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_now,
  output logic rst
);

  logic sync_meta;
  logic sync_out;
  logic delay_1;
  logic delay_2;

  // Asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta <= 1'b0;
      sync_out  <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out  <= sync_meta;
    end
  end

  // Edge-aligned copy for synchronous resets and crossing gates
  always_ff @(posedge clk) begin
    delay_1 <= ~sync_out;
    delay_2 <= delay_1;
  end

  assign rst = delay_2;

  // Held until rst has released. A pulse on rst_n that falls between two
  // edges would otherwise free the port handshakes one cycle before rst has
  // cleared the registers behind them.
  assign rst_now = ~sync_out | delay_1 | delay_2;

endmodule
