// ---------------------------------------------------------------------------
// vtu_page_tlb.sv    Page TLB, two banks and flush walk
// ---------------------------------------------------------------------------

module vtu_page_tlb (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Lookup
  input  logic [1:0]        lk_valid,
  input  logic [2*36-1:0]   lk_vpn,
  input  logic [2*16-1:0]   lk_asid,
  output logic [1:0]        rs_hit,
  output logic [2*40-1:0]   rs_ppn,
  output logic [1:0]        rs_r,
  output logic [1:0]        rs_w,
  output logic [1:0]        rs_x,
  output logic [1:0]        rs_u,
  output logic [1:0]        rs_device,

  // Fill
  input  logic              fill_valid,
  input  logic [35:0]       fill_vpn,
  input  logic [15:0]       fill_asid,
  input  logic              fill_g,
  input  logic [39:0]       fill_ppn,
  input  logic              fill_r,
  input  logic              fill_w,
  input  logic              fill_x,
  input  logic              fill_u,
  input  logic              fill_device,

  // Flush
  input  logic              flush_all,
  input  logic              flush_asid_start,
  input  logic [15:0]       flush_asid,
  output logic              flush_busy
);

  // -------------------------------------------------------------------------
  // Flush walk
  // -------------------------------------------------------------------------
  // Sets are read in order, compared a cycle later and cleared a cycle after
  // that. flush_busy falls at the edge that clears the last set.

  logic        walk_read;
  logic [6:0]  walk_set;
  logic        walk_check;
  logic [6:0]  walk_check_set;
  logic        walk_clear;
  logic [6:0]  walk_clear_set;
  logic [15:0] walk_asid;
  logic        walk_done;

  assign walk_done = walk_clear & (walk_clear_set == 7'd127);

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_busy <= 1'b0;
      walk_read  <= 1'b0;
      walk_set   <= '0;
      walk_asid  <= '0;
    end else if (flush_asid_start) begin
      flush_busy <= 1'b1;
      walk_read  <= 1'b1;
      walk_set   <= '0;
      walk_asid  <= flush_asid;
    end else begin
      flush_busy <= flush_busy & ~walk_done;
      walk_read  <= walk_read & (walk_set != 7'd127);
      walk_set   <= walk_set + 7'(walk_read);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_check     <= 1'b0;
      walk_check_set <= '0;
      walk_clear     <= 1'b0;
      walk_clear_set <= '0;
    end else begin
      walk_check     <= walk_read;
      walk_check_set <= walk_set;
      walk_clear     <= walk_check;
      walk_clear_set <= walk_check_set;
    end
  end

  // -------------------------------------------------------------------------
  // Banks
  // -------------------------------------------------------------------------

  logic [1:0] fill_bank;

  assign fill_bank[0] = fill_valid & ~fill_vpn[0];
  assign fill_bank[1] = fill_valid & fill_vpn[0];

  vtu_ptlb_bank u_bank_even (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .lk_valid       (lk_valid[0]),
    .lk_vpn         (lk_vpn[35:0]),
    .lk_asid        (lk_asid[15:0]),
    .rs_hit         (rs_hit[0]),
    .rs_ppn         (rs_ppn[39:0]),
    .rs_r           (rs_r[0]),
    .rs_w           (rs_w[0]),
    .rs_x           (rs_x[0]),
    .rs_u           (rs_u[0]),
    .rs_device      (rs_device[0]),
    .fill_valid     (fill_bank[0]),
    .fill_vpn       (fill_vpn),
    .fill_asid      (fill_asid),
    .fill_g         (fill_g),
    .fill_ppn       (fill_ppn),
    .fill_r         (fill_r),
    .fill_w         (fill_w),
    .fill_x         (fill_x),
    .fill_u         (fill_u),
    .fill_device    (fill_device),
    .flush_all      (flush_all),
    .walk_read      (walk_read),
    .walk_set       (walk_set),
    .walk_check     (walk_check),
    .walk_asid      (walk_asid),
    .walk_clear_set (walk_clear_set)
  );

  vtu_ptlb_bank u_bank_odd (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .lk_valid       (lk_valid[1]),
    .lk_vpn         (lk_vpn[71:36]),
    .lk_asid        (lk_asid[31:16]),
    .rs_hit         (rs_hit[1]),
    .rs_ppn         (rs_ppn[79:40]),
    .rs_r           (rs_r[1]),
    .rs_w           (rs_w[1]),
    .rs_x           (rs_x[1]),
    .rs_u           (rs_u[1]),
    .rs_device      (rs_device[1]),
    .fill_valid     (fill_bank[1]),
    .fill_vpn       (fill_vpn),
    .fill_asid      (fill_asid),
    .fill_g         (fill_g),
    .fill_ppn       (fill_ppn),
    .fill_r         (fill_r),
    .fill_w         (fill_w),
    .fill_x         (fill_x),
    .fill_u         (fill_u),
    .fill_device    (fill_device),
    .flush_all      (flush_all),
    .walk_read      (walk_read),
    .walk_set       (walk_set),
    .walk_check     (walk_check),
    .walk_asid      (walk_asid),
    .walk_clear_set (walk_clear_set)
  );

endmodule
