// ---------------------------------------------------------------------------
// vtu_reset_sync.sv    Reset synchronizer of one clock domain
// ---------------------------------------------------------------------------

module vtu_reset_sync #(
  parameter int DELAY = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst_now,
  output logic rst_first,
  output logic rst
);

  logic             sync_meta;
  logic             sync_out;
  logic [DELAY-1:0] delay;
  logic [DELAY+1:0] port_sync;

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
    delay <= {delay[DELAY-2:0], ~sync_out};
  end

  assign rst_first = delay[0];
  assign rst       = delay[DELAY-1];

  // Port gate, a chain of its own. It asserts at once and releases at the
  // edge that releases rst, so a pulse on rst_n between two edges never
  // frees a handshake before rst has cleared the registers behind it. Its
  // flop drives the port gates alone, away from the load of rst.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_sync <= '0;
    end else begin
      port_sync <= {port_sync[DELAY:0], 1'b1};
    end
  end

  assign rst_now = ~port_sync[DELAY+1];

endmodule
