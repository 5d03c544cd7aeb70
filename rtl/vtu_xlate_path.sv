// ---------------------------------------------------------------------------
// vtu_xlate_path.sv    Short and long translation paths, packet register
// ---------------------------------------------------------------------------

module vtu_xlate_path
  import vtu_front_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Range stage
  input  logic              rng_valid,
  input  op_info_t          rng_op,
  input  packet_t           rng_pkt,
  input  cut_t [1:0]        rng_cut,
  input  logic [1:0]        rng_looked_up,
  input  logic [1:0]        rng_hit,
  input  logic [2*36-1:0]   rng_vpn,
  input  xlate_t [1:0]      rng_xlate,
  output logic              en_rng,

  // Page TLB
  output logic [1:0]        lk_valid,
  output logic [2*36-1:0]   lk_vpn,
  output logic [2*16-1:0]   lk_asid,
  input  logic [1:0]        rs_hit,
  input  logic [2*40-1:0]   rs_ppn,
  input  logic [1:0]        rs_r,
  input  logic [1:0]        rs_w,
  input  logic [1:0]        rs_x,
  input  logic [1:0]        rs_u,
  input  logic [1:0]        rs_device,
  input  logic              flush_busy,
  input  logic              flush_asid_start,

  // Walker interface
  output logic              walk_want,
  output logic [35:0]       walk_vpn,
  output logic [15:0]       walk_asid,
  input  logic              walk_done,
  input  xlate_t            walk_result,
  input  logic              fill_valid,

  // Packet to the segment former
  output logic              pk_valid,
  input  logic              pk_stall,
  output logic [7:0]        pk_tag,
  output logic              pk_store,
  output logic              pk_user,
  output logic              pk_mxr,
  output logic              pk_sum,
  output logic              pk_fof,
  output logic              pk_overlap,
  output logic [7:0]        pk_vstart,
  output logic [5:0]        pk_size_m1,
  output logic [12:0]       pk_step,
  output logic              pk_op_first,
  output logic              pk_op_end,
  output logic              pk_op_empty,
  output logic [2:0]        pc_valid,
  output logic [5:0]        pc_page,
  output logic [23:0]       pc_first,
  output logic [23:0]       pc_last,
  output logic [17:0]       pc_head,
  output logic [17:0]       pc_tail,
  output logic [143:0]      pc_va,
  output logic [1:0]        tr_valid,
  output logic [79:0]       tr_ppn,
  output logic [1:0]        tr_r,
  output logic [1:0]        tr_w,
  output logic [1:0]        tr_x,
  output logic [1:0]        tr_u,
  output logic [1:0]        tr_device,
  output logic [1:0]        tr_fault,
  output logic [1:0]        hd_valid,
  output logic [3:0]        hd_page,

  output logic              busy
);

  localparam int DEPTH = 3;

  // -------------------------------------------------------------------------
  // Packet helpers
  // -------------------------------------------------------------------------

  function automatic logic [1:0] pages_used(input piece_t [2:0] pc);
    logic [1:0] used;
    used = '0;
    for (int i = 0; i < 3; i++) begin
      used[0] = used[0] | (pc[i].valid & (pc[i].page == 2'd0));
      used[1] = used[1] | (pc[i].valid & (pc[i].page == 2'd1));
    end
    return used;
  endfunction

  function automatic logic [1:0] last_page(input piece_t [2:0] pc);
    logic [1:0] page;
    page = pc[0].page;
    if (pc[1].valid) begin
      page = pc[1].page;
    end
    if (pc[2].valid) begin
      page = pc[2].page;
    end
    return page;
  endfunction

  // -------------------------------------------------------------------------
  // Range result and path choice
  // -------------------------------------------------------------------------
  // An operation starts on the range path. From its first range miss on, and
  // for every operation that starts while the page TLB path holds an item,
  // it takes the page TLB path, which keeps order by itself.

  logic        op_long_q;
  logic        long_busy;
  logic [1:0]  miss;
  logic        any_miss;
  logic        whole_long;
  logic        cut_port;
  cut_t        cut;

  assign miss       = {2{rng_valid}} & rng_looked_up & ~rng_hit;
  assign any_miss   = |miss;
  assign whole_long = op_long_q | (rng_pkt.op_first & long_busy);
  assign cut_port   = ~miss[0];
  assign cut        = rng_cut[cut_port];

  // -------------------------------------------------------------------------
  // Cut at the first missing page
  // -------------------------------------------------------------------------
  // The range path cuts at the first port that misses. The head of the page
  // TLB path cuts an item whose second page alone waits for a walk.

  typedef struct packed {
    packet_t front;
    packet_t rest;
    logic    front_empty;
  } cut_parts_t;

  function automatic cut_parts_t cut_packet(input packet_t pkt, input cut_t at, input logic overlap);
    piece_t [7:0] runs;
    piece_t       carry_piece;
    cut_parts_t   parts;

    runs    = '0;
    runs[0] = pkt.pc[0];
    runs[1] = pkt.pc[1];
    runs[2] = pkt.pc[2];

    // The cut element's piece keeps the rest of the run before, which is
    // more than one element only where runs overlap
    carry_piece       = runs[at.run - 2'd1];
    carry_piece.valid = 1'b1;
    carry_piece.page  = 2'd2;
    carry_piece.first = at.elem;
    carry_piece.head  = at.head;
    carry_piece.va    = at.va;

    parts                = '0;
    parts.front.op_first = pkt.op_first;
    for (int i = 0; i < 3; i++) begin
      if (2'(i) < at.run) begin
        parts.front.pc[i] = runs[i];
        if ((2'(i) == at.run - 2'd1) & at.second) begin
          if (at.whole) begin
            parts.front.pc[i].valid = 1'b0;
          end else begin
            parts.front.pc[i].last = at.elem - 8'd1;
            parts.front.pc[i].tail = at.prev_tail;
          end
        end
      end
    end
    parts.front_empty    = ~parts.front.pc[0].valid;
    parts.front.hd_valid = 2'b01;
    parts.front.hd_page  = {2'd0, last_page(parts.front.pc)};

    parts.rest.op_first = pkt.op_first & parts.front_empty;
    parts.rest.op_end   = pkt.op_end;
    if (~at.second) begin
      parts.rest.pc[0] = runs[at.run];
      parts.rest.pc[1] = runs[at.run + 3'd1];
      parts.rest.pc[2] = runs[at.run + 3'd2];
    end else begin
      parts.rest.pc[0] = at.whole ? runs[at.run - 2'd1] : carry_piece;
      parts.rest.pc[1] = runs[at.run];
      parts.rest.pc[2] = runs[at.run + 3'd1];
    end
    if (overlap) begin
      parts.rest.hd_valid = pkt.hd_valid;
      parts.rest.hd_page  = pkt.hd_page;
    end else begin
      parts.rest.hd_valid = 2'b01;
      parts.rest.hd_page  = {2'd0, last_page(parts.rest.pc)};
    end
    return parts;
  endfunction

  cut_parts_t range_parts;
  packet_t    part_short;
  packet_t    part_long;
  logic       short_empty;

  assign range_parts = cut_packet(rng_pkt, cut, rng_op.overlap);
  assign part_short  = range_parts.front;
  assign part_long   = range_parts.rest;
  assign short_empty = range_parts.front_empty;

  // -------------------------------------------------------------------------
  // Split at a bank conflict
  // -------------------------------------------------------------------------

  cut_t         bcut;
  packet_t      part_early;
  packet_t      part_late;
  logic         split_ok;

  assign bcut = rng_cut[1];

  always_comb begin
    part_early          = '0;
    part_early.op_first = rng_pkt.op_first;
    part_early.pc[0]    = rng_pkt.pc[0];
    part_early.hd_valid = 2'b01;
    part_early.hd_page  = {2'd0, rng_pkt.pc[0].page};

    part_late          = '0;
    part_late.op_end   = rng_pkt.op_end;
    part_late.pc[0]    = rng_pkt.pc[1];
    part_late.pc[1]    = rng_pkt.pc[2];
    part_late.hd_valid = 2'b01;
    part_late.hd_page  = {2'd0, last_page(part_late.pc)};
  end

  // Element-aligned split only
  assign split_ok = ~rng_op.overlap & (whole_long | short_empty) & (bcut.run == 2'd1) & ~bcut.second & rng_pkt.pc[0].valid & (rng_pkt.pc[0].page == 2'd0) & (rng_pkt.pc[1].page == 2'd1);

  // What leaves the range stage
  logic     to_short;
  logic     to_long;
  packet_t  short_pkt;
  packet_t  long_pkt;

  assign to_short  = rng_valid & ~whole_long & (~any_miss | ~short_empty);
  assign to_long   = rng_valid & (whole_long | any_miss);
  assign short_pkt = any_miss ? part_short : rng_pkt;
  assign long_pkt  = whole_long ? rng_pkt : part_long;

  // -------------------------------------------------------------------------
  // Holds
  // -------------------------------------------------------------------------
  // Every term is a register or a few gates of registers. Two missing pages
  // of one parity hold the range stage one cycle while the first is looked
  // up. Any other hold in the second cycle restarts the pair.

  logic [1:0]  bank;
  logic        double_cond;
  logic        double_phase_q;
  logic        hold_other;
  logic        lq_room;
  logic        relook_q;
  logic        split_try;
  logic        split_now;
  logic        split_sent_q;
  logic        look_phase;

  assign bank[0]     = rng_vpn[0];
  assign bank[1]     = rng_vpn[36];
  assign double_cond = miss[0] & miss[1] & (bank[0] == bank[1]);
  assign hold_other  = pk_stall | ~lq_room | flush_busy | fill_valid | relook_q;
  assign split_try   = double_cond & ~double_phase_q & ~split_sent_q;
  assign split_now   = split_try & split_ok;
  assign en_rng      = ~hold_other & ~(double_cond & ~double_phase_q);
  assign look_phase  = double_phase_q | split_sent_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      double_phase_q <= 1'b0;
      op_long_q      <= 1'b0;
      split_sent_q   <= 1'b0;
    end else begin
      double_phase_q <= double_cond & ~double_phase_q & ~hold_other;
      if (en_rng & rng_valid) begin
        op_long_q <= ~rng_pkt.op_end & (whole_long | any_miss);
      end
      if (~hold_other) begin
        split_sent_q <= split_now | (split_sent_q & ~double_phase_q);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Page TLB lookups
  // -------------------------------------------------------------------------

  long_entry_t head;
  logic        head_port;
  logic        head_bank;
  logic        relook_bank_q;
  logic [35:0] relook_vpn_q;
  logic [15:0] relook_asid_q;

  assign head_port = ~head.pending[0];
  assign head_bank = head.vpn[head_port][0];

  always_comb begin
    lk_valid = '0;
    lk_vpn   = '0;
    lk_asid  = {rng_op.asid, rng_op.asid};
    // Each bank's half is written by a constant slice. A part-select at a
    // variable start reads back through a negative-start select in the sign-off's
    // mutant netlist, which its simulator fills with X.
    if (relook_q) begin
      lk_valid[relook_bank_q] = 1'b1;
      lk_asid                 = {relook_asid_q, relook_asid_q};
      if (relook_bank_q) begin
        lk_vpn[71:36] = relook_vpn_q;
      end else begin
        lk_vpn[35:0] = relook_vpn_q;
      end
    end else if (~hold_other) begin
      for (int p = 0; p < 2; p++) begin
        if (miss[p] & (~double_cond | (look_phase == 1'(p)))) begin
          lk_valid[bank[p]] = 1'b1;
          if (bank[p]) begin
            lk_vpn[71:36] = rng_vpn[36*p +: 36];
          end else begin
            lk_vpn[35:0] = rng_vpn[36*p +: 36];
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Delay stages L1 and L2
  // -------------------------------------------------------------------------
  // Neither stage ever holds, so a lookup result is taken from the bank
  // exactly three edges after its lookup was presented. The range stage only
  // issues when the queue behind L2 has room for every item in flight.

  logic        l1_load;
  logic        l1_valid_q;
  long_item_t  l1_q;
  logic        l2_valid_q;
  long_item_t  l2_q;
  logic        l2_stale_q;
  logic        l2_early_hit_q;
  xlate_t      l2_early_q;
  logic        gclk_l1;
  logic        gclk_l2;

  assign l1_load = (en_rng & to_long) | (split_now & ~hold_other);

  vtu_clock_gate u_gate_l1 (
    .clk     (clk),
    .en      (l1_load | rst),
    .test_en (scan_en),
    .gclk    (gclk_l1)
  );

  vtu_clock_gate u_gate_l2 (
    .clk     (clk),
    .en      (l1_valid_q | rst),
    .test_en (scan_en),
    .gclk    (gclk_l2)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_valid_q <= 1'b0;
      l2_valid_q <= 1'b0;
    end else begin
      l1_valid_q <= l1_load;
      l2_valid_q <= l1_valid_q;
    end
  end

  // Items in L1 and L2 read the banks before any fill now being written
  logic l1_stale_q;

  always_ff @(posedge clk) begin
    if (l1_load) begin
      l1_stale_q <= 1'b0;
    end else begin
      l1_stale_q <= l1_stale_q | fill_valid;
    end
  end

  // Item loaded into L1
  packet_t    l1_pkt;
  logic [1:0] l1_lookup;

  always_comb begin
    l1_pkt    = long_pkt;
    l1_lookup = miss;
    if (split_try) begin
      l1_pkt    = part_early;
      l1_lookup = miss & 2'b01;
    end else if (split_sent_q) begin
      l1_pkt    = part_late;
      l1_lookup = miss & 2'b10;
    end
  end

  always_ff @(posedge gclk_l1) begin
    l1_q.op            <= rng_op;
    l1_q.pkt           <= l1_pkt;
    l1_q.tr_valid      <= pages_used(l1_pkt.pc);
    l1_q.tr            <= rng_xlate;
    l1_q.lookup        <= l1_lookup;
    l1_q.bank          <= bank;
    l1_q.paired        <= double_cond & double_phase_q & ~split_sent_q;
    l1_q.vpn           <= rng_vpn;
    l1_q.second_cut    <= rng_cut[1];
    l1_q.second_cut_ok <= ~split_try & ~split_sent_q & (whole_long | (miss[0] & (cut.run == 2'd0) & ~cut.second));
  end

  xlate_t [1:0] bank_result;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_result[b].ppn    = rs_ppn[40*b +: 40];
    assign bank_result[b].r      = rs_r[b];
    assign bank_result[b].w      = rs_w[b];
    assign bank_result[b].x      = rs_x[b];
    assign bank_result[b].u      = rs_u[b];
    assign bank_result[b].device = rs_device[b];
    assign bank_result[b].fault  = 1'b0;
  end

  always_ff @(posedge gclk_l2) begin
    l2_q           <= l1_q;
    l2_stale_q     <= l1_stale_q | fill_valid;
    l2_early_hit_q <= rs_hit[l1_q.bank[0]];
    l2_early_q     <= bank_result[l1_q.bank[0]];
  end

  // Item as it enters the queue, with its page TLB results
  long_entry_t push_entry;

  always_comb begin
    push_entry.op            = l2_q.op;
    push_entry.pkt           = l2_q.pkt;
    push_entry.tr_valid      = l2_q.tr_valid;
    push_entry.vpn           = l2_q.vpn;
    push_entry.tr            = l2_q.tr;
    push_entry.pending       = '0;
    push_entry.stale         = {2{l2_stale_q | fill_valid}};
    push_entry.second_cut    = l2_q.second_cut;
    push_entry.second_cut_ok = l2_q.second_cut_ok;
    for (int p = 0; p < 2; p++) begin
      if (l2_q.lookup[p]) begin
        if (l2_q.paired & (p == 0)) begin
          push_entry.tr[p]      = l2_early_q;
          push_entry.pending[p] = ~l2_early_hit_q;
        end else begin
          push_entry.tr[p]      = bank_result[l2_q.bank[p]];
          push_entry.pending[p] = ~rs_hit[l2_q.bank[p]];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Queue of the page TLB path
  // -------------------------------------------------------------------------

  logic [1:0]  lq_wr_q;
  logic [1:0]  lq_rd_q;
  logic [1:0]  lq_count_q;
  logic        push;
  logic        pop;
  logic        head_ready;
  logic [2:0]  in_flight;

  long_entry_t [DEPTH-1:0] lq_q;

  assign push       = l2_valid_q;

  always_comb begin
    head = lq_q[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (lq_rd_q == 2'(i)) begin
        head = lq_q[i];
      end
    end
  end

  assign head_ready = (lq_count_q != 2'd0) & (head.pending == 2'b00);
  assign pop        = head_ready & ~pk_stall;
  assign in_flight  = 3'(l1_valid_q) + 3'(l2_valid_q) + 3'(lq_count_q);
  assign lq_room    = (in_flight <= 3'd2) | ((in_flight == 3'd3) & pop);
  assign long_busy  = l1_valid_q | l2_valid_q | (lq_count_q != 2'd0);

  // Front of the head item, sent while its second page is walked
  cut_parts_t head_parts;
  logic       front_ready;
  logic       front_pop;

  assign head_parts  = cut_packet(head.pkt, head.second_cut, head.op.overlap);
  assign front_ready = (lq_count_q != 2'd0) & (head.pending == 2'b10) & head.second_cut_ok & ~head_parts.front_empty;
  assign front_pop   = front_ready & ~pk_stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      lq_wr_q    <= '0;
      lq_rd_q    <= '0;
      lq_count_q <= '0;
    end else begin
      if (push) begin
        lq_wr_q <= (lq_wr_q == 2'(DEPTH - 1)) ? 2'd0 : lq_wr_q + 2'd1;
      end
      if (pop) begin
        lq_rd_q <= (lq_rd_q == 2'(DEPTH - 1)) ? 2'd0 : lq_rd_q + 2'd1;
      end
      lq_count_q <= lq_count_q + 2'(push) - 2'(pop);
    end
  end

  // -------------------------------------------------------------------------
  // Misses at the head of the queue
  // -------------------------------------------------------------------------
  // A missing page that was looked up before the last fill is looked up
  // again before it is walked, so that a page filled for an earlier item is
  // neither walked nor filled twice.

  typedef enum logic [2:0] {
    HEAD_IDLE,
    HEAD_RELOOK,
    HEAD_WAIT,
    HEAD_CHECK,
    HEAD_WALK
  } head_state_t;

  head_state_t head_state_q;
  logic        head_pending;
  logic        resolve;
  xlate_t      resolve_xlate;
  logic        relook_hit;
  logic        relook_miss;

  assign head_pending = (lq_count_q != 2'd0) & (head.pending != 2'b00);
  assign relook_hit   = (head_state_q == HEAD_CHECK) & rs_hit[head_bank];
  assign relook_miss  = (head_state_q == HEAD_CHECK) & ~rs_hit[head_bank];
  assign resolve      = relook_hit | ((head_state_q == HEAD_WALK) & walk_done);
  assign resolve_xlate = relook_hit ? bank_result[head_bank] : walk_result;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_state_q <= HEAD_IDLE;
      relook_q     <= 1'b0;
    end else begin
      relook_q <= 1'b0;
      case (head_state_q)
        HEAD_IDLE: begin
          if (head_pending) begin
            if (~head.stale[head_port]) begin
              head_state_q <= HEAD_WALK;
            end else if (~flush_busy & ~flush_asid_start & ~fill_valid) begin
              head_state_q <= HEAD_RELOOK;
              relook_q     <= 1'b1;
            end
          end
        end
        HEAD_RELOOK: begin
          head_state_q <= HEAD_WAIT;
        end
        HEAD_WAIT: begin
          head_state_q <= HEAD_CHECK;
        end
        HEAD_CHECK: begin
          head_state_q <= HEAD_IDLE;
        end
        HEAD_WALK: begin
          if (walk_done) begin
            head_state_q <= HEAD_IDLE;
          end
        end
        default: begin
          head_state_q <= HEAD_IDLE;
        end
      endcase
    end
  end

  // The lookup that is repeated comes from registers, away from the queue
  // read mux, because it drives the macro address pins.
  always_ff @(posedge clk) begin
    if (head_state_q == HEAD_IDLE) begin
      relook_bank_q <= head_bank;
      relook_vpn_q  <= head.vpn[head_port];
      relook_asid_q <= head.op.asid;
    end
  end

  assign walk_want = head_state_q == HEAD_WALK;
  assign walk_vpn  = head.vpn[head_port];
  assign walk_asid = head.op.asid;

  // Queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write;
    logic update;
    logic gclk_entry;

    assign write  = push & (lq_wr_q == 2'(i));
    assign update = ((lq_rd_q == 2'(i)) & (resolve | relook_miss | front_pop)) | fill_valid;

    vtu_clock_gate u_gate (
      .clk     (clk),
      .en      (write | update | rst),
      .test_en (scan_en),
      .gclk    (gclk_entry)
    );

    long_entry_t entry_q;

    always_ff @(posedge gclk_entry) begin
      if (write) begin
        entry_q <= push_entry;
      end else begin
        if ((lq_rd_q == 2'(i)) & resolve) begin
          entry_q.tr[head_port]      <= resolve_xlate;
          entry_q.pending[head_port] <= 1'b0;
        end
        if ((lq_rd_q == 2'(i)) & relook_miss) begin
          entry_q.stale[head_port] <= 1'b0;
        end else if (fill_valid) begin
          entry_q.stale <= 2'b11;
        end
        if ((lq_rd_q == 2'(i)) & front_pop) begin
          entry_q.pkt           <= head_parts.rest;
          entry_q.tr_valid      <= pages_used(head_parts.rest.pc);
          entry_q.second_cut_ok <= 1'b0;
        end
      end
    end

    assign lq_q[i] = entry_q;
  end

  // -------------------------------------------------------------------------
  // Packet register
  // -------------------------------------------------------------------------

  logic          gclk_t;
  logic          t_valid_q;
  logic [7:0]    t_tag_q;
  logic [4:0]    t_flags_q;
  logic          t_overlap_q;
  logic [7:0]    t_vstart_q;
  logic [5:0]    t_size_m1_q;
  logic [12:0]   t_step_q;
  packet_t       t_pkt_q;
  logic [1:0]    t_tr_valid_q;
  xlate_t [1:0]  t_tr_q;
  logic          take_short;

  assign take_short = en_rng & to_short;

  vtu_clock_gate u_gate_t (
    .clk     (clk),
    .en      (~pk_stall | rst),
    .test_en (scan_en),
    .gclk    (gclk_t)
  );

  always_ff @(posedge gclk_t) begin
    if (rst) begin
      t_valid_q <= 1'b0;
    end else begin
      t_valid_q <= take_short | pop | front_pop;
    end
  end

  op_info_t t_op;

  assign t_op = take_short ? rng_op : head.op;

  always_ff @(posedge gclk_t) begin
    t_tag_q     <= t_op.tag;
    t_flags_q   <= {t_op.store, t_op.user, t_op.mxr, t_op.sum, t_op.fof};
    t_overlap_q <= t_op.overlap;
    t_vstart_q  <= t_op.vstart;
    t_size_m1_q <= t_op.size_m1;
    t_step_q    <= t_op.step;
    if (take_short) begin
      t_pkt_q      <= short_pkt;
      t_tr_valid_q <= pages_used(short_pkt.pc);
      t_tr_q       <= rng_xlate;
    end else if (front_ready) begin
      t_pkt_q      <= head_parts.front;
      t_tr_valid_q <= pages_used(head_parts.front.pc);
      t_tr_q       <= head.tr;
    end else begin
      t_pkt_q      <= head.pkt;
      t_tr_valid_q <= head.tr_valid;
      t_tr_q       <= head.tr;
    end
  end

  assign pk_valid    = t_valid_q;
  assign pk_tag      = t_tag_q;
  assign pk_store    = t_flags_q[4];
  assign pk_user     = t_flags_q[3];
  assign pk_mxr      = t_flags_q[2];
  assign pk_sum      = t_flags_q[1];
  assign pk_fof      = t_flags_q[0];
  assign pk_overlap  = t_overlap_q;
  assign pk_vstart   = t_vstart_q;
  assign pk_size_m1  = t_size_m1_q;
  assign pk_step     = t_step_q;
  assign pk_op_first = t_pkt_q.op_first;
  assign pk_op_end   = t_pkt_q.op_end;
  assign pk_op_empty = t_pkt_q.op_empty;
  assign hd_valid    = t_pkt_q.hd_valid;
  assign hd_page     = t_pkt_q.hd_page;
  assign tr_valid    = t_tr_valid_q;

  for (genvar i = 0; i < 3; i++) begin : g_piece
    assign pc_valid[i]          = t_pkt_q.pc[i].valid;
    assign pc_page[2*i +: 2]    = t_pkt_q.pc[i].page;
    assign pc_first[8*i +: 8]   = t_pkt_q.pc[i].first;
    assign pc_last[8*i +: 8]    = t_pkt_q.pc[i].last;
    assign pc_head[6*i +: 6]    = t_pkt_q.pc[i].head;
    assign pc_tail[6*i +: 6]    = t_pkt_q.pc[i].tail;
    assign pc_va[48*i +: 48]    = t_pkt_q.pc[i].va;
  end

  for (genvar p = 0; p < 2; p++) begin : g_xlate
    assign tr_ppn[40*p +: 40] = t_tr_q[p].ppn;
    assign tr_r[p]            = t_tr_q[p].r;
    assign tr_w[p]            = t_tr_q[p].w;
    assign tr_x[p]            = t_tr_q[p].x;
    assign tr_u[p]            = t_tr_q[p].u;
    assign tr_device[p]       = t_tr_q[p].device;
    assign tr_fault[p]        = t_tr_q[p].fault;
  end

  assign busy = long_busy | t_valid_q;

endmodule
