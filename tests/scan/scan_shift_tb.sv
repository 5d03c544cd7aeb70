// ---------------------------------------------------------------------------
// scan_shift_tb.sv    Shift test of every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  // Shift mode runs both clocks at 10 ns, edge aligned
  localparam realtime HALF_PERIOD = 5ns;
  localparam int      PATTERN     = 64;
  localparam int      FLUSH       = LONGEST + 8;
  localparam int      STEPS       = LONGEST + PATTERN + 8;

  logic              clk       = 1'b0;
  logic              axi_clk   = 1'b0;
  logic              rst_n     = 1'b1;
  logic              axi_rst_n = 1'b1;
  logic              scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  logic stimulus [CHAINS][STEPS];
  logic observed [CHAINS][STEPS];
  int   failures;

  vtu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .axi_clk   (axi_clk),
    .axi_rst_n (axi_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(HALF_PERIOD) begin
    clk     = ~clk;
    axi_clk = ~axi_clk;
  end

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------
  // Each chain gets a 1 as its first bit, so the first change at its output
  // gives the length, then bits of an LFSR seeded by the chain number, so a
  // swapped or shorted pair of chains shows.

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int step = 0; step < STEPS; step++) begin
        if (step == 0) begin
          stimulus[chain][step] = 1'b1;
        end else if (step < PATTERN) begin
          stimulus[chain][step] = lfsr[0];
          lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
        end else begin
          stimulus[chain][step] = 1'b0;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Flush, then shift the pattern
  // -------------------------------------------------------------------------
  // Inputs change and outputs are sampled at the falling edge. The sample at
  // step k shows the chain after k rising edges of the pattern, so bit j of
  // the pattern appears at step j + length.

  initial begin
    repeat (FLUSH) @(negedge clk);

    for (int step = 0; step < STEPS; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][step] = scan_out[chain];
        scan_in[chain]        = stimulus[chain][step];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic idle_value;
      logic expected;
      int   measured;
      int   mismatches;
      int   first_mismatch;

      idle_value     = INVERT[chain];
      measured       = -1;
      mismatches     = 0;
      first_mismatch = -1;
      for (int step = 0; step < STEPS; step++) begin
        if (measured < 0 && observed[chain][step] !== idle_value) begin
          measured = step;
        end
        expected = idle_value;
        if (step >= LENGTH[chain]) begin
          expected = stimulus[chain][step - LENGTH[chain]] ^ INVERT[chain];
        end
        if (observed[chain][step] !== expected) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = step;
          end
        end
      end

      if (measured == LENGTH[chain] && mismatches == 0) begin
        $display("chain %0d length %0d measured %0d inversion %0d mismatches 0 PASS",
                 chain, LENGTH[chain], measured, INVERT[chain]);
      end else begin
        failures++;
        $display("chain %0d length %0d measured %0d inversion %0d mismatches %0d FAIL first at step %0d (saw %b)",
                 chain, LENGTH[chain], measured, INVERT[chain], mismatches, first_mismatch,
                 observed[chain][first_mismatch < 0 ? 0 : first_mismatch]);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
      $error("%0d of %0d chains failed", failures, CHAINS);
    end
    $finish;
  end

endmodule
