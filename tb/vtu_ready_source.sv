// ---------------------------------------------------------------------------
// vtu_ready_source.sv    Random ready for an output consumer
// ---------------------------------------------------------------------------

module vtu_ready_source (
  input  logic clk,
  output logic ready
);

  // percent: chance of ready in a cycle. stall_cycles: hold ready low
  // for that many cycles, then go back to random.
  int percent;
  int stall_cycles;

  initial begin
    percent      = 100;
    stall_cycles = 0;
    ready        = 0;
  end

  always @(negedge clk) begin
    if (stall_cycles > 0) begin
      stall_cycles--;
      ready <= 0;
    end else begin
      ready <= (int'($urandom_range(99)) < percent);
    end
  end

endmodule
