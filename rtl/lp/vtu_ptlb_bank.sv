// ---------------------------------------------------------------------------
// vtu_ptlb_bank.sv    One bank of the page TLB, four ways, low-power version
// ---------------------------------------------------------------------------

module vtu_ptlb_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Lookup
  input  logic        lk_valid,
  input  logic [35:0] lk_vpn,
  input  logic [15:0] lk_asid,
  output logic        rs_hit,
  output logic [39:0] rs_ppn,
  output logic        rs_r,
  output logic        rs_w,
  output logic        rs_x,
  output logic        rs_u,
  output logic        rs_device,

  // Fill, already steered to this bank
  input  logic        fill_valid,
  input  logic [35:0] fill_vpn,
  input  logic [15:0] fill_asid,
  input  logic        fill_g,
  input  logic [39:0] fill_ppn,
  input  logic        fill_r,
  input  logic        fill_w,
  input  logic        fill_x,
  input  logic        fill_u,
  input  logic        fill_device,

  // Flush
  input  logic        flush_all,
  input  logic        walk_read,
  input  logic [6:0]  walk_set,
  input  logic        walk_check,
  input  logic [15:0] walk_asid,
  input  logic [6:0]  walk_clear_set
);

  localparam int WAYS = 4;
  localparam int SETS = 128;

  // -------------------------------------------------------------------------
  // Tag and data words
  // -------------------------------------------------------------------------
  // tag:  [27:0] VPN[35:8], [43:28] ASID, [44] global
  // data: [39:0] PPN, [40] R, [41] W, [42] X, [43] U, [44] device

  logic [63:0]      tag_wdata;
  logic [63:0]      data_wdata;
  logic [6:0]       ram_addr;
  logic [1:0]       victim;
  logic [WAYS-1:0]  fill_way;
  logic [63:0]      tag_rdata  [WAYS];
  logic [63:0]      data_rdata [WAYS];

  assign tag_wdata  = {19'd0, fill_g, fill_asid, fill_vpn[35:8]};
  assign data_wdata = {19'd0, fill_device, fill_u, fill_x, fill_w, fill_r, fill_ppn};

  // Flush walk owns the tag macros while it runs
  assign ram_addr = walk_read ? walk_set : (fill_valid ? fill_vpn[7:1] : lk_vpn[7:1]);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      fill_way[w] = fill_valid & (victim == 2'(w));
    end
  end

  // -------------------------------------------------------------------------
  // Macros
  // -------------------------------------------------------------------------

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    vtu_ram_128x64 u_tag (
      .clk     (clk),
      .test_en (scan_en),
      .ce      (lk_valid | walk_read | fill_way[w]),
      .we      (fill_way[w]),
      .addr    (ram_addr),
      .wdata   (tag_wdata),
      .rdata   (tag_rdata[w])
    );

    vtu_ram_128x64 u_data (
      .clk     (clk),
      .test_en (scan_en),
      .ce      (lk_valid | fill_way[w]),
      .we      (fill_way[w]),
      .addr    (ram_addr),
      .wdata   (data_wdata),
      .rdata   (data_rdata[w])
    );
  end

  // -------------------------------------------------------------------------
  // Valid bits
  // -------------------------------------------------------------------------

  logic [WAYS-1:0] clear_way;
  logic [WAYS-1:0] set_live;
  logic [WAYS-1:0] fill_live;
  logic [SETS-1:0] fill_set;
  logic [SETS-1:0] clear_set;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      fill_set[s]  = (fill_vpn[7:1] == 7'(s));
      clear_set[s] = (walk_clear_set == 7'(s));
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_valid
    logic [SETS-1:0] entry_valid;
    logic            valid_gclk;

    vtu_clock_gate u_cg_valid (
      .clk     (clk),
      .en      (rst | flush_all | fill_way[w] | clear_way[w]),
      .test_en (scan_en),
      .gclk    (valid_gclk)
    );

    // Full flush wins over a fill in the same cycle
    always_ff @(posedge valid_gclk) begin
      if (rst | flush_all) begin
        entry_valid <= '0;
      end else begin
        entry_valid <= (entry_valid & ~({SETS{clear_way[w]}} & clear_set)) | ({SETS{fill_way[w]}} & fill_set);
      end
    end

    assign set_live[w]  = entry_valid[lk_vpn[7:1]];
    assign fill_live[w] = entry_valid[fill_vpn[7:1]];
  end

  // -------------------------------------------------------------------------
  // Victim select
  // -------------------------------------------------------------------------
  // The fill's VPN is held from the walk request to the fill, and a flush
  // during the walk drops its response, so the way can be chosen a cycle
  // early from registers. The first free way of the set is taken, else the
  // way after the set's last fill.

  logic [SETS-1:0] next_low;
  logic [SETS-1:0] next_high;
  logic [1:0]      next_way;
  logic [1:0]      pick;
  logic            next_gclk;

  assign next_way = {next_high[fill_vpn[7:1]], next_low[fill_vpn[7:1]]};

  always_comb begin
    pick = next_way;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (~fill_live[w]) begin
        pick = 2'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      victim <= 2'd0;
    end else begin
      victim <= pick;
    end
  end

  vtu_clock_gate u_cg_next (
    .clk     (clk),
    .en      (rst | fill_valid),
    .test_en (scan_en),
    .gclk    (next_gclk)
  );

  always_ff @(posedge next_gclk) begin
    if (rst) begin
      next_low  <= '0;
      next_high <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if (fill_set[s]) begin
          next_low[s]  <= ~victim[0];
          next_high[s] <= victim[1] ^ victim[0];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Flush walk compare
  // -------------------------------------------------------------------------

  logic [WAYS-1:0] asid_match;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      asid_match[w] = (tag_rdata[w][43:28] == walk_asid) & ~tag_rdata[w][44];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_way <= '0;
    end else begin
      clear_way <= {WAYS{walk_check}} & asid_match;
    end
  end

  // -------------------------------------------------------------------------
  // Lookup, macro read stage
  // -------------------------------------------------------------------------

  logic            look_valid;
  logic [27:0]     look_tag;
  logic [15:0]     look_asid;
  logic [WAYS-1:0] look_live;
  logic            look_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= lk_valid;
    end
  end

  vtu_clock_gate u_cg_look (
    .clk     (clk),
    .en      (rst | lk_valid),
    .test_en (scan_en),
    .gclk    (look_gclk)
  );

  // A flush in the cycle of the macro read already hides the entry
  always_ff @(posedge look_gclk) begin
    if (rst) begin
      look_tag  <= '0;
      look_asid <= '0;
      look_live <= '0;
    end else begin
      look_tag  <= lk_vpn[35:8];
      look_asid <= lk_asid;
      look_live <= set_live & ~{WAYS{flush_all}};
    end
  end

  // -------------------------------------------------------------------------
  // Tag compare and way select
  // -------------------------------------------------------------------------

  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_first;
  logic [44:0]     hit_data;
  logic            result_gclk;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_match[w] = look_live[w] & (tag_rdata[w][27:0] == look_tag) & (tag_rdata[w][44] | (tag_rdata[w][43:28] == look_asid));
    end
  end

  // Lowest matching way, so a duplicate entry never mixes two words
  assign way_first[0] = way_match[0];
  assign way_first[1] = way_match[1] & ~way_match[0];
  assign way_first[2] = way_match[2] & ~|way_match[1:0];
  assign way_first[3] = way_match[3] & ~|way_match[2:0];

  always_comb begin
    hit_data = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_data = hit_data | ({45{way_first[w]}} & data_rdata[w][44:0]);
    end
  end

  vtu_clock_gate u_cg_result (
    .clk     (clk),
    .en      (rst | look_valid),
    .test_en (scan_en),
    .gclk    (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    if (rst) begin
      rs_hit    <= 1'b0;
      rs_ppn    <= '0;
      rs_r      <= 1'b0;
      rs_w      <= 1'b0;
      rs_x      <= 1'b0;
      rs_u      <= 1'b0;
      rs_device <= 1'b0;
    end else begin
      rs_hit    <= |way_match;
      rs_ppn    <= hit_data[39:0];
      rs_r      <= hit_data[40];
      rs_w      <= hit_data[41];
      rs_x      <= hit_data[42];
      rs_u      <= hit_data[43];
      rs_device <= hit_data[44];
    end
  end

endmodule
