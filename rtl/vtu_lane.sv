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
  logic [47:0] next_va;
  logic [12:0] low_end;

  // The page of the start and the one after it are added side by side, and
  // the carry of the page offset plus S-1 picks the end page.
  assign start_va = group_base + offset;
  assign next_va  = group_base + offset + 48'h1000;
  assign low_end  = {1'b0, start_va[11:0]} + 13'(size_m1);

  always_ff @(posedge clk) begin
    va       <= start_va;
    end_page <= low_end[12] ? next_va[47:12] : start_va[47:12];
  end

endmodule
