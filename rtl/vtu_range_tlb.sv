// ---------------------------------------------------------------------------
// vtu_range_tlb.sv    Sixteen-entry range TLB with two lookup ports
// ---------------------------------------------------------------------------

module vtu_range_tlb
  import vtu_front_pkg::*;
(
  input  logic              gclk_sub,
  input  logic              gclk_rng,
  input  logic              rst,

  // Lookup, registered here
  input  logic [1:0]        lookup,
  input  logic [2*36-1:0]   lookup_vpn,

  // Entries
  input  logic [16*32-1:0]  range_base,
  input  logic [16*32-1:0]  range_limit,
  input  logic [16*36-1:0]  range_offset,
  input  logic [15:0]       range_valid,
  input  logic [15:0]       range_r,
  input  logic [15:0]       range_w,
  input  logic [15:0]       range_x,
  input  logic [15:0]       range_u,
  input  logic [15:0]       range_device,

  // Result, one cycle later
  output logic [1:0]        looked_up,
  output logic [1:0]        hit,
  output logic [2*36-1:0]   vpn,
  output xlate_t [1:0]      xlate
);

  for (genvar p = 0; p < 2; p++) begin : g_port

    // -----------------------------------------------------------------------
    // Lookup registers
    // -----------------------------------------------------------------------
    // Each copy of the page number drives the comparators of eight entries.

    logic             lookup_valid_q;
    logic [1:0][35:0] vpn_q;

    always_ff @(posedge gclk_sub) begin
      if (rst) begin
        lookup_valid_q <= 1'b0;
      end else begin
        lookup_valid_q <= lookup[p];
      end
    end

    always_ff @(posedge gclk_sub) begin
      vpn_q[0] <= lookup_vpn[36*p +: 36];
      vpn_q[1] <= lookup_vpn[36*p +: 36];
    end

    // -----------------------------------------------------------------------
    // Compare and priority
    // -----------------------------------------------------------------------

    logic [15:0] match;
    logic [15:0] lowest_match;

    for (genvar n = 0; n < 16; n++) begin : g_entry
      logic [31:0] block;
      assign block    = vpn_q[n / 8][35:4];
      assign match[n] = range_valid[n] & (block >= range_base[32*n +: 32]) & (block <= range_limit[32*n +: 32]);
      if (n == 0) begin : g_first
        assign lowest_match[n] = match[n];
      end else begin : g_next
        assign lowest_match[n] = match[n] & ~(|match[n-1:0]);
      end
    end

    // -----------------------------------------------------------------------
    // Result registers
    // -----------------------------------------------------------------------
    // The winning entry's offset and attributes are registered with the hit,
    // so that a page never mixes two versions of an entry that is written
    // while the page waits in the range stage.

    logic [35:0] offset;
    logic [4:0]  attr;

    always_comb begin
      offset = '0;
      attr   = '0;
      for (int n = 0; n < 16; n++) begin
        offset = offset | ({36{lowest_match[n]}} & range_offset[36*n +: 36]);
        attr   = attr | ({5{lowest_match[n]}} & {range_r[n], range_w[n], range_x[n], range_u[n], range_device[n]});
      end
    end

    logic        looked_up_q;
    logic        hit_q;
    logic [35:0] offset_q;
    logic [4:0]  attr_q;
    logic [35:0] vpn_r_q;

    always_ff @(posedge gclk_rng) begin
      if (rst) begin
        looked_up_q <= 1'b0;
        hit_q       <= 1'b0;
      end else begin
        looked_up_q <= lookup_valid_q;
        hit_q       <= lookup_valid_q & (|match);
      end
    end

    always_ff @(posedge gclk_rng) begin
      offset_q <= offset;
      attr_q   <= attr;
      vpn_r_q  <= vpn_q[0];
    end

    // -----------------------------------------------------------------------
    // Translation
    // -----------------------------------------------------------------------

    logic [35:0] physical_block;

    assign physical_block = {4'd0, vpn_r_q[35:4]} + offset_q;

    assign looked_up[p]          = looked_up_q;
    assign hit[p]                = hit_q;
    assign vpn[36*p +: 36]       = vpn_r_q;
    assign xlate[p].ppn          = {physical_block, vpn_r_q[3:0]};
    assign xlate[p].r            = attr_q[4];
    assign xlate[p].w            = attr_q[3];
    assign xlate[p].x            = attr_q[2];
    assign xlate[p].u            = attr_q[1];
    assign xlate[p].device       = attr_q[0];
    assign xlate[p].fault        = 1'b0;

  end

endmodule
