// ---------------------------------------------------------------------------
// vtu_lane.sv    Element address and end page of one lane
// ---------------------------------------------------------------------------

module vtu_lane (
  input  logic         clk,
  input  logic [47:0]  group_base,
  input  logic [47:0]  offset,
  input  logic [5:0]   size_m1,
  output logic [47:0]  va,
  output logic [35:0]  end_page
);

  logic [47:0] start_va;
  logic [47:0] end_va;

  assign start_va = group_base + offset;
  assign end_va   = group_base + offset + 48'(size_m1);

  always_ff @(posedge clk) begin
    va       <= start_va;
    end_page <= end_va[47:12];
  end

endmodule
