// ---------------------------------------------------------------------------
// vtu_page_detector.sv    New pages, sub-groups, lookup ports and pieces
// ---------------------------------------------------------------------------

module vtu_page_detector
  import vtu_front_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Stage advance
  input  logic                  en_rng,
  output logic                  en_lane,
  output logic                  gclk_sub,
  output logic                  gclk_rng,

  // Lane stage
  input  logic                  ln_valid,
  input  logic                  ln_unit,
  input  logic                  ln_empty,
  input  logic                  ln_first,
  input  logic                  ln_last,
  input  logic [7:0]            ln_gfirst,
  input  logic [LANES-1:0]      ln_mask,
  input  op_info_t              ln_op,
  input  logic [7:0]            ln_last_elem,
  input  logic [35:0]           ln_vpn,
  input  logic [2:0][13:0]      ln_uq,
  input  logic [1:0][5:0]       ln_ur,
  input  logic                  ln_upage0_last,
  input  logic                  ln_upage1_valid,
  input  logic                  ln_upage1_last,
  input  logic [LANES*48-1:0]   ln_va,
  input  logic [LANES*36-1:0]   ln_end_page,

  // Boundary pages, registered in the range TLB
  output logic [1:0]            lookup,
  output logic [2*36-1:0]       lookup_vpn,

  // Range stage
  output logic                  rng_valid,
  output op_info_t              rng_op,
  output packet_t               rng_pkt,
  output cut_t [1:0]            rng_cut,

  output logic                  busy
);

  localparam int SLOTS = 2 * LANES;

  // -------------------------------------------------------------------------
  // Stage clocks
  // -------------------------------------------------------------------------

  logic det_more_q;
  logic gclk_det;

  assign en_lane = en_rng & ~det_more_q;

  vtu_clock_gate u_gate_det (
    .clk     (clk),
    .en      (en_lane | rst),
    .test_en (scan_en),
    .gclk    (gclk_det)
  );

  vtu_clock_gate u_gate_sub (
    .clk     (clk),
    .en      (en_rng | rst),
    .test_en (scan_en),
    .gclk    (gclk_sub)
  );

  vtu_clock_gate u_gate_rng (
    .clk     (clk),
    .en      (en_rng | rst),
    .test_en (scan_en),
    .gclk    (gclk_rng)
  );

  // -------------------------------------------------------------------------
  // Lane pages
  // -------------------------------------------------------------------------

  logic [LANES-1:0][47:0] lane_va;
  logic [LANES-1:0][35:0] lane_lo;
  logic [LANES-1:0][35:0] lane_hi;
  logic [LANES-1:0]       lane_split;
  logic [LANES-1:0][5:0]  lane_bound;

  assign lane_va = ln_va;
  assign lane_hi = ln_end_page;

  for (genvar k = 0; k < LANES; k++) begin : g_page
    logic [6:0] low_end;
    assign lane_lo[k]    = lane_va[k][47:12];
    assign low_end       = 7'(lane_va[k][5:0]) + 7'(ln_op.size_m1);
    assign lane_split[k] = (lane_va[k][11:6] == 6'h3f) & low_end[6];
    assign lane_bound[k] = 6'd0 - lane_va[k][5:0];
  end

  // -------------------------------------------------------------------------
  // New-page flags against the element before
  // -------------------------------------------------------------------------
  // Each lane's pieces are taken in walk order: f on the first page and g on
  // the second, which is the higher page unless the stride is negative. A
  // piece is new when the element before touches neither of its pages.

  logic [35:0]      prev_lo_q;
  logic [35:0]      prev_hi_q;

  logic [LANES-1:0] eq_ll;
  logic [LANES-1:0] eq_lh;
  logic [LANES-1:0] eq_hl;
  logic [LANES-1:0] eq_hh;
  logic [LANES-1:0] lane_new_f;
  logic [LANES-1:0] lane_new_g;
  logic [LANES-1:1] lane_step;
  logic             lane_held_first;
  logic             descend;

  assign descend = ln_op.descend;

  for (genvar k = 0; k < LANES; k++) begin : g_flag
    logic [35:0] before_lo;
    logic [35:0] before_hi;
    logic        first_elem;
    logic        new_lo;
    logic        new_hi;

    if (k == 0) begin : g_first
      assign before_lo  = prev_lo_q;
      assign before_hi  = prev_hi_q;
      assign first_elem = ln_first;
    end else begin : g_next
      assign before_lo  = lane_lo[k-1];
      assign before_hi  = lane_hi[k-1];
      assign first_elem = 1'b0;
    end

    assign eq_ll[k] = lane_lo[k] == before_lo;
    assign eq_lh[k] = lane_lo[k] == before_hi;
    assign eq_hl[k] = lane_hi[k] == before_lo;
    assign eq_hh[k] = lane_hi[k] == before_hi;

    assign new_lo = first_elem | ~(eq_ll[k] | eq_lh[k]);
    assign new_hi = first_elem | ~(eq_hl[k] | eq_hh[k]);

    assign lane_new_f[k] = ln_mask[k] & (descend ? new_hi : new_lo);
    assign lane_new_g[k] = ln_mask[k] & lane_split[k] & (descend ? new_lo : new_hi);

    // First page differs from the lane before
    if (k > 0) begin : g_step
      assign lane_step[k] = ln_mask[k] & ~(descend ? eq_hh[k] : eq_ll[k]);
    end
  end

  // A held first page of lane 0 is the first page of the element before
  // when it differs from that element's second page. Only an overlapping
  // operation can do this.
  assign lane_held_first = descend ? ~eq_hl[0] : ~eq_lh[0];

  // -------------------------------------------------------------------------
  // Group copy, held while its sub-groups leave
  // -------------------------------------------------------------------------

  logic [LANES-1:0][47:0] dt_va;
  logic [LANES-1:0][35:0] dt_hi;
  logic [LANES-1:0]       dt_split;
  logic [LANES-1:0]       dt_new_f;
  logic [LANES-1:0]       dt_new_g;
  logic [LANES-1:1]       dt_step;
  logic                   dt_held_first;
  logic [LANES-1:0][5:0]  dt_bound;
  logic [7:0]             dt_gfirst;
  logic                   dt_last;
  op_info_t               dt_op;

  always_ff @(posedge gclk_det) begin
    dt_va         <= lane_va;
    dt_hi         <= lane_hi;
    dt_split      <= lane_split;
    dt_new_f      <= lane_new_f;
    dt_new_g      <= lane_new_g;
    dt_step       <= lane_step;
    dt_held_first <= lane_held_first;
    dt_bound      <= lane_bound;
    dt_gfirst     <= ln_gfirst;
    dt_last       <= ln_last;
    dt_op         <= ln_op;
    prev_lo_q     <= lane_lo[LANES-1];
    prev_hi_q     <= lane_hi[LANES-1];
  end

  // -------------------------------------------------------------------------
  // Sub-group selection
  // -------------------------------------------------------------------------
  // A fresh group is taken from the lane registers, and a group with pages
  // left over is continued from the copy. A sub-group holds whole elements
  // with at most two new pages. A group of an overlapping operation never
  // has more, so it always leaves whole.

  logic [LANES-1:0] det_rem_q;
  logic             take_fresh;
  logic             sub_valid;
  logic             sel_descend;
  logic [LANES-1:0] sel_rem;
  logic [LANES-1:0] sel_new_f;
  logic [LANES-1:0] sel_new_g;
  logic [LANES-1:0][35:0] sel_lo;
  logic [LANES-1:0][35:0] sel_hi;

  assign take_fresh  = ~det_more_q & ln_valid;
  assign sub_valid   = det_more_q | ln_valid;
  assign sel_descend = det_more_q ? dt_op.descend : ln_op.descend;
  assign sel_rem     = det_more_q ? det_rem_q : ((ln_valid & ~ln_unit) ? ln_mask : '0);
  assign sel_new_f   = det_more_q ? dt_new_f : lane_new_f;
  assign sel_new_g   = det_more_q ? dt_new_g : lane_new_g;

  for (genvar k = 0; k < LANES; k++) begin : g_sel_page
    assign sel_lo[k] = det_more_q ? dt_va[k][47:12] : lane_lo[k];
    assign sel_hi[k] = det_more_q ? dt_hi[k] : lane_hi[k];
  end

  logic [LANES-1:0]       first_lane;
  logic [SLOTS-1:0]       slot_new;
  logic [SLOTS:0]         ge1;
  logic [SLOTS:0]         ge2;
  logic [SLOTS:0]         ge3;
  logic [SLOTS-1:0]       port0_slot;
  logic [SLOTS-1:0]       port1_slot;
  logic [LANES-1:0]       sub_lanes;
  logic [LANES-1:0]       last_lane;
  logic [LANES-1:0]       rem_next;

  for (genvar k = 0; k < LANES; k++) begin : g_slot
    if (k == 0) begin : g_first
      assign first_lane[k] = sel_rem[k];
    end else begin : g_next
      assign first_lane[k] = sel_rem[k] & ~(|sel_rem[k-1:0]);
    end
    assign slot_new[2*k]   = sel_new_f[k] & sel_rem[k];
    assign slot_new[2*k+1] = sel_new_g[k] & sel_rem[k];
  end

  // Counts of new slots before each slot, saturating at three
  always_comb begin
    for (int s = 0; s <= SLOTS; s++) begin
      ge1[s] = 1'b0;
      for (int t = 0; t < s; t++) begin
        ge1[s] = ge1[s] | slot_new[t];
      end
    end
    for (int s = 0; s <= SLOTS; s++) begin
      ge2[s] = 1'b0;
      for (int t = 0; t < s; t++) begin
        ge2[s] = ge2[s] | (slot_new[t] & ge1[t]);
      end
    end
    for (int s = 0; s <= SLOTS; s++) begin
      ge3[s] = 1'b0;
      for (int t = 0; t < s; t++) begin
        ge3[s] = ge3[s] | (slot_new[t] & ge2[t]);
      end
    end
  end

  // The second new page only counts when its element fits whole: a first
  // piece whose element also starts a third page waits for the next packet.
  logic [SLOTS-1:0] fits;

  for (genvar k = 0; k < LANES; k++) begin : g_fit
    assign fits[2*k]   = ~slot_new[2*k+1];
    assign fits[2*k+1] = 1'b1;
  end

  assign port0_slot = slot_new & ~ge1[SLOTS-1:0];
  assign port1_slot = slot_new & ge1[SLOTS-1:0] & ~ge2[SLOTS-1:0] & fits;

  for (genvar k = 0; k < LANES; k++) begin : g_sub
    assign sub_lanes[k] = sel_rem[k] & ~ge3[2*k+2];
    if (k == LANES - 1) begin : g_top
      assign last_lane[k] = sub_lanes[k];
    end else begin : g_below
      assign last_lane[k] = sub_lanes[k] & ~(|sub_lanes[LANES-1:k+1]);
    end
  end

  assign rem_next = sel_rem & ~sub_lanes;

  // Boundary pages for the two lookup ports. A negative stride swaps the
  // page of each slot, which also holds for an element on one page.
  logic [1:0][35:0] port_page;
  logic [1:0]       port_used;

  always_comb begin
    port_page = '0;
    for (int k = 0; k < LANES; k++) begin
      logic [1:0] on_lo;
      logic [1:0] on_hi;
      on_lo        = sel_descend ? {port1_slot[2*k+1], port0_slot[2*k+1]} : {port1_slot[2*k], port0_slot[2*k]};
      on_hi        = sel_descend ? {port1_slot[2*k], port0_slot[2*k]} : {port1_slot[2*k+1], port0_slot[2*k+1]};
      port_page[0] = port_page[0] | ({36{on_lo[0]}} & sel_lo[k]) | ({36{on_hi[0]}} & sel_hi[k]);
      port_page[1] = port_page[1] | ({36{on_lo[1]}} & sel_lo[k]) | ({36{on_hi[1]}} & sel_hi[k]);
    end
  end

  assign port_used[0] = |port0_slot;
  assign port_used[1] = |port1_slot;

  always_comb begin
    if (take_fresh & ln_unit) begin
      lookup     = {ln_upage1_valid & ~ln_empty, ~ln_empty};
      lookup_vpn = {ln_vpn + 36'd1, ln_vpn};
    end else begin
      lookup     = port_used;
      lookup_vpn = {port_page[1], port_page[0]};
    end
  end

  // -------------------------------------------------------------------------
  // Sub-group registers
  // -------------------------------------------------------------------------

  logic             dc_valid;
  logic             dc_unit;
  logic             dc_empty;
  logic             dc_op_first;
  logic             dc_op_end;
  logic [LANES-1:0] dc_first_lane;
  logic [LANES-1:0] dc_last_lane;
  logic [SLOTS-1:0] dc_port0;
  logic [SLOTS-1:0] dc_port1;
  logic             dc_held_second;
  logic             held_second;

  // An overlapping group with no new page whose lane 0 is split sends its
  // second run on a held page. That run takes port 0's run without a lookup.
  assign held_second = take_fresh & ln_op.overlap & lane_split[0] & ~ge1[SLOTS];

  always_ff @(posedge gclk_sub) begin
    if (rst) begin
      dc_valid   <= 1'b0;
      det_more_q <= 1'b0;
      det_rem_q  <= '0;
    end else begin
      dc_valid   <= sub_valid;
      det_more_q <= |rem_next;
      det_rem_q  <= rem_next;
    end
  end

  always_ff @(posedge gclk_sub) begin
    dc_unit        <= take_fresh & ln_unit;
    dc_empty       <= take_fresh & ln_empty;
    dc_op_first    <= take_fresh & ln_first;
    dc_op_end      <= (det_more_q ? dt_last : ln_last) & ~(|rem_next);
    dc_first_lane  <= first_lane;
    dc_last_lane   <= last_lane;
    dc_port0       <= port0_slot | SLOTS'({held_second, 1'b0});
    dc_port1       <= port1_slot;
    dc_held_second <= held_second;
  end

  // -------------------------------------------------------------------------
  // Unit-stride pages
  // -------------------------------------------------------------------------

  // An element split by the boundary after the packet's last page is left
  // out of that page's piece and sent whole with the next packet, as a piece
  // on held page 0, so that a fault on its second page can still trim it.

  piece_t [2:0]     unit_pc;
  cut_t [1:0]       unit_cut;
  piece_t [2:0]     du_pc;
  cut_t [1:0]       du_cut;
  logic             carry_in;
  piece_t           page0_pc;
  piece_t           page1_pc;

  assign carry_in = ~ln_first & (ln_ur[0] != 6'd0);

  always_comb begin
    page0_pc       = '0;
    page0_pc.valid = 1'b1;
    page0_pc.page  = 2'd0;
    page0_pc.first = ln_op.vstart + ln_uq[0][7:0];
    page0_pc.head  = ln_ur[0];
    page0_pc.va    = ln_first ? lane_va[0] : {ln_vpn, 12'd0};
    if (ln_upage0_last | (ln_ur[1] == 6'd0)) begin
      page0_pc.tail = ln_op.size_m1;
    end else begin
      page0_pc.tail = ln_ur[1] - 6'd1;
    end
    if (ln_upage0_last) begin
      page0_pc.last = ln_last_elem;
    end else begin
      page0_pc.last = ln_op.vstart + ln_uq[1][7:0] - 8'(ln_ur[1] == 6'd0);
    end

    page1_pc       = '0;
    page1_pc.valid = ln_upage1_valid;
    page1_pc.page  = 2'd1;
    page1_pc.first = ln_op.vstart + ln_uq[1][7:0];
    page1_pc.head  = ln_ur[1];
    page1_pc.va    = {ln_vpn + 36'd1, 12'd0};
    page1_pc.tail  = ln_op.size_m1;
    if (ln_upage1_last) begin
      page1_pc.last = ln_last_elem;
    end else begin
      page1_pc.last = ln_op.vstart + ln_uq[2][7:0] - 8'd1;
    end

    unit_pc          = '0;
    unit_cut         = '0;
    unit_cut[1].elem      = page1_pc.first;
    unit_cut[1].prev_tail = ln_op.size_m1;
    unit_cut[1].second    = ln_ur[1] != 6'd0;
    unit_cut[1].whole     = ln_uq[0] == ln_uq[1];
    unit_cut[1].va        = {ln_vpn, 12'd0 - 12'(ln_ur[1])};
    if (carry_in) begin
      unit_pc[0].valid = 1'b1;
      unit_pc[0].page  = 2'd2;
      unit_pc[0].first = page0_pc.first;
      unit_pc[0].last  = page0_pc.first;
      unit_pc[0].tail  = ln_ur[0] - 6'd1;
      unit_pc[0].va    = {ln_vpn - 36'd1, 12'd0 - 12'(ln_ur[0])};
      unit_pc[1]       = page0_pc;
      unit_pc[2]       = page1_pc;
      unit_cut[0].run    = 2'd1;
      unit_cut[0].second = 1'b1;
      unit_cut[0].whole  = 1'b1;
      unit_cut[1].run    = 2'd2;
    end else begin
      unit_pc[0]       = page0_pc;
      unit_pc[1]       = page1_pc;
      unit_cut[1].run  = 2'd1;
    end
    unit_cut[0].elem = page0_pc.first;
  end

  always_ff @(posedge gclk_sub) begin
    du_pc  <= unit_pc;
    du_cut <= unit_cut;
  end

  // -------------------------------------------------------------------------
  // Pieces of a strided sub-group
  // -------------------------------------------------------------------------
  // A lane has a piece on its low page and, when split, one on its high
  // page. Selects in walk order are mapped onto these two, so that the wide
  // fields are never swapped by lane.

  logic                   down;
  logic [LANES-1:0][7:0]  elem;
  logic [LANES-1:0][5:0]  tail_lo;
  logic [LANES-1:0][47:0] hi_va;
  logic [LANES-1:0][5:0]  tail_f;
  logic [LANES-1:0][5:0]  tail_end;
  logic [SLOTS-1:0][7:0]  before_elem;
  logic [SLOTS-1:0][5:0]  before_tail;
  logic [5:0]             size_m1;

  assign down    = dt_op.descend;
  assign size_m1 = dt_op.size_m1;

  for (genvar k = 0; k < LANES; k++) begin : g_piece
    assign elem[k]     = dt_gfirst + 8'(k);
    assign tail_lo[k]  = dt_split[k] ? dt_bound[k] - 6'd1 : size_m1;
    assign hi_va[k]    = {dt_hi[k], 12'd0};
    assign tail_f[k]   = down ? size_m1 : tail_lo[k];
    assign tail_end[k] = down ? tail_lo[k] : size_m1;

    assign before_elem[2*k]   = elem[k] - 8'd1;
    assign before_elem[2*k+1] = elem[k];
    assign before_tail[2*k+1] = tail_f[k];
    if (k == 0) begin : g_first
      assign before_tail[2*k] = size_m1;
    end else begin : g_next
      assign before_tail[2*k] = tail_end[k-1];
    end
  end

  // Low and high piece of a slot select, and of the first piece of a lane
  function automatic logic [2*LANES-1:0] slot_piece(input logic [SLOTS-1:0] sel,
                                                    input logic [LANES-1:0] split,
                                                    input logic             descend_op);
    logic [LANES-1:0] lo;
    logic [LANES-1:0] hi;
    for (int k = 0; k < LANES; k++) begin
      lo[k] = descend_op ? (sel[2*k+1] | (sel[2*k] & ~split[k])) : sel[2*k];
      hi[k] = descend_op ? (sel[2*k] & split[k]) : sel[2*k+1];
    end
    return {hi, lo};
  endfunction

  function automatic logic [2*LANES-1:0] lane_piece(input logic [LANES-1:0] sel,
                                                    input logic [LANES-1:0] split,
                                                    input logic             descend_op);
    logic [LANES-1:0] hi;
    hi = sel & split & {LANES{descend_op}};
    return {hi, sel & ~hi};
  endfunction

  // Run starts and ends, selected by one-hot slot and lane vectors
  logic                   held_run;
  logic [7:0]             last_elem;
  logic [5:0]             last_tail;
  piece_t                 run_held;
  piece_t                 run_port0;
  piece_t                 run_port1;
  logic [7:0]             port0_before_elem;
  logic [5:0]             port0_before_tail;
  logic [7:0]             port1_before_elem;
  logic [5:0]             port1_before_tail;
  logic [1:0][LANES-1:0]  held_piece;
  logic [1:0][LANES-1:0]  port0_piece;
  logic [1:0][LANES-1:0]  port1_piece;

  assign held_piece  = lane_piece(dc_first_lane, dt_split, down);
  assign port0_piece = slot_piece(dc_port0, dt_split, down);
  assign port1_piece = slot_piece(dc_port1, dt_split, down);

  always_comb begin
    held_run          = ~(|(dc_first_lane & dt_new_f));
    last_elem         = '0;
    last_tail         = '0;
    run_held          = '0;
    run_port0         = '0;
    run_port1         = '0;
    port0_before_elem = '0;
    port0_before_tail = '0;
    port1_before_elem = '0;
    port1_before_tail = '0;
    for (int k = 0; k < LANES; k++) begin
      last_elem       = last_elem | ({8{dc_last_lane[k]}} & elem[k]);
      last_tail       = last_tail | ({6{dc_last_lane[k]}} & tail_end[k]);
      run_held.first  = run_held.first | ({8{dc_first_lane[k]}} & elem[k]);
      run_held.head   = run_held.head | ({6{held_piece[1][k]}} & dt_bound[k]);
      run_held.va     = run_held.va | ({48{held_piece[0][k]}} & dt_va[k]) | ({48{held_piece[1][k]}} & hi_va[k]);
      run_port0.first = run_port0.first | ({8{dc_port0[2*k] | dc_port0[2*k+1]}} & elem[k]);
      run_port0.head  = run_port0.head | ({6{port0_piece[1][k]}} & dt_bound[k]);
      run_port0.va    = run_port0.va | ({48{port0_piece[0][k]}} & dt_va[k]) | ({48{port0_piece[1][k]}} & hi_va[k]);
      run_port1.first = run_port1.first | ({8{dc_port1[2*k] | dc_port1[2*k+1]}} & elem[k]);
      run_port1.head  = run_port1.head | ({6{port1_piece[1][k]}} & dt_bound[k]);
      run_port1.va    = run_port1.va | ({48{port1_piece[0][k]}} & dt_va[k]) | ({48{port1_piece[1][k]}} & hi_va[k]);
    end
    for (int s = 0; s < SLOTS; s++) begin
      port0_before_elem = port0_before_elem | ({8{dc_port0[s]}} & before_elem[s]);
      port0_before_tail = port0_before_tail | ({6{dc_port0[s]}} & before_tail[s]);
      port1_before_elem = port1_before_elem | ({8{dc_port1[s]}} & before_elem[s]);
      port1_before_tail = port1_before_tail | ({6{dc_port1[s]}} & before_tail[s]);
    end

    run_held.valid  = held_run;
    run_held.page   = {1'b1, dt_op.overlap & dt_held_first};
    run_port0.valid = |dc_port0;
    run_port0.page  = {dc_held_second, 1'b0};
    run_port1.valid = |dc_port1;
    run_port1.page  = 2'd1;

    if (run_port0.valid) begin
      run_held.last = port0_before_elem;
      run_held.tail = port0_before_tail;
    end else begin
      run_held.last = last_elem;
      run_held.tail = last_tail;
    end
    if (run_port1.valid) begin
      run_port0.last = port1_before_elem;
      run_port0.tail = port1_before_tail;
    end else begin
      run_port0.last = last_elem;
      run_port0.tail = last_tail;
    end
    run_port1.last = last_elem;
    run_port1.tail = last_tail;
  end

  // In an overlapping group the run on the first page ends at the last lane
  // whose first page it is, not where the second run starts.
  logic [LANES-1:0] first_end;
  logic             any_step;
  logic [7:0]       first_last;
  logic [5:0]       first_tail;

  assign any_step = |dt_step;

  for (genvar k = 0; k < LANES; k++) begin : g_first_end
    if (k == LANES - 1) begin : g_top
      assign first_end[k] = dc_last_lane[k] & ~any_step;
    end else begin : g_below
      assign first_end[k] = dt_step[k+1] | (dc_last_lane[k] & ~any_step);
    end
  end

  always_comb begin
    first_last = '0;
    first_tail = '0;
    for (int k = 0; k < LANES; k++) begin
      first_last = first_last | ({8{first_end[k]}} & elem[k]);
      first_tail = first_tail | ({6{first_end[k]}} & tail_f[k]);
    end
  end

  // Cut points of the two ports
  cut_t [1:0]            strided_cut;
  logic [1:0][LANES-1:0] port_lane;
  logic [1:0][LANES-1:0] cut_piece0;
  logic [1:0][LANES-1:0] cut_piece1;

  for (genvar k = 0; k < LANES; k++) begin : g_port_lane
    assign port_lane[0][k] = dc_port0[2*k] | dc_port0[2*k+1];
    assign port_lane[1][k] = dc_port1[2*k] | dc_port1[2*k+1];
  end

  assign cut_piece0 = lane_piece(port_lane[0], dt_split, down);
  assign cut_piece1 = lane_piece(port_lane[1], dt_split, down);

  always_comb begin
    strided_cut = '0;
    for (int k = 0; k < LANES; k++) begin
      strided_cut[0].elem = strided_cut[0].elem | ({8{port_lane[0][k]}} & elem[k]);
      strided_cut[0].head = strided_cut[0].head | ({6{cut_piece0[1][k]}} & dt_bound[k]);
      strided_cut[0].va   = strided_cut[0].va | ({48{cut_piece0[0][k]}} & dt_va[k]) | ({48{cut_piece0[1][k]}} & hi_va[k]);
      strided_cut[1].elem = strided_cut[1].elem | ({8{port_lane[1][k]}} & elem[k]);
      strided_cut[1].head = strided_cut[1].head | ({6{cut_piece1[1][k]}} & dt_bound[k]);
      strided_cut[1].va   = strided_cut[1].va | ({48{cut_piece1[0][k]}} & dt_va[k]) | ({48{cut_piece1[1][k]}} & hi_va[k]);
      if (k > 0) begin
        strided_cut[0].prev_tail = strided_cut[0].prev_tail | ({6{port_lane[0][k]}} & tail_end[k-1]);
        strided_cut[1].prev_tail = strided_cut[1].prev_tail | ({6{port_lane[1][k]}} & tail_end[k-1]);
      end
      strided_cut[0].second = strided_cut[0].second | dc_port0[2*k+1];
      strided_cut[1].second = strided_cut[1].second | dc_port1[2*k+1];
    end

    strided_cut[0].run   = held_run ? 2'd1 : 2'd0;
    strided_cut[1].run   = held_run ? 2'd2 : 2'd1;
    strided_cut[0].whole = strided_cut[0].second & (|(port_lane[0] & dc_first_lane));
    strided_cut[1].whole = strided_cut[1].second & (|(port_lane[0] & port_lane[1]));
  end

  // -------------------------------------------------------------------------
  // Range stage registers
  // -------------------------------------------------------------------------

  packet_t    pkt;
  cut_t [1:0] cut;
  logic [1:0] last_unit_page;

  assign last_unit_page = (du_pc[2].valid | (du_pc[1].valid & (du_pc[1].page == 2'd1))) ? 2'd1 : 2'd0;

  always_comb begin
    pkt          = '0;
    cut          = strided_cut;
    pkt.op_first = dc_op_first;
    pkt.op_end   = dc_op_end;
    pkt.op_empty = dc_empty;
    if (dc_empty) begin
      pkt.hd_valid = 2'b00;
    end else if (dc_unit) begin
      pkt.pc       = du_pc;
      pkt.hd_valid = 2'b01;
      pkt.hd_page  = {2'd0, last_unit_page};
      cut          = du_cut;
    end else begin
      if (held_run) begin
        pkt.pc[0] = run_held;
        pkt.pc[1] = run_port0;
        pkt.pc[2] = run_port1;
      end else begin
        pkt.pc[0] = run_port0;
        pkt.pc[1] = run_port1;
      end
      if (pkt.pc[2].valid) begin
        pkt.hd_page[1:0] = pkt.pc[2].page;
      end else if (pkt.pc[1].valid) begin
        pkt.hd_page[1:0] = pkt.pc[1].page;
      end else begin
        pkt.hd_page[1:0] = pkt.pc[0].page;
      end

      // Overlapping runs share elements, and the held pages are both pages
      // of the last element: slot 0 its second page, slot 1 its first.
      if (dt_op.overlap) begin
        pkt.pc[0].last   = first_last;
        pkt.pc[0].tail   = first_tail;
        pkt.hd_valid     = 2'b11;
        pkt.hd_page[3:2] = any_step ? pkt.pc[1].page : pkt.pc[0].page;
      end else begin
        pkt.hd_valid     = 2'b01;
      end
    end
  end

  always_ff @(posedge gclk_rng) begin
    if (rst) begin
      rng_valid <= 1'b0;
    end else begin
      rng_valid <= dc_valid;
    end
  end

  always_ff @(posedge gclk_rng) begin
    rng_op  <= dt_op;
    rng_pkt <= pkt;
    rng_cut <= cut;
  end

  assign busy = dc_valid | det_more_q | rng_valid;

endmodule
