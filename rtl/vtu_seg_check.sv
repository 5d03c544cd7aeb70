// ---------------------------------------------------------------------------
// vtu_seg_check.sv    Segment former stage C, checks and trim point
// ---------------------------------------------------------------------------

module vtu_seg_check (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Packet from the T stage
  input  logic                  take,
  input  logic                  advance,
  input  logic [7:0]            pk_tag,
  input  logic                  pk_store,
  input  logic                  pk_user,
  input  logic                  pk_mxr,
  input  logic                  pk_sum,
  input  logic                  pk_fof,
  input  logic                  pk_overlap,
  input  logic [7:0]            pk_vstart,
  input  logic [5:0]            pk_size_m1,
  input  logic [12:0]           pk_step,
  input  logic                  pk_op_first,
  input  logic                  pk_op_end,
  input  logic [2:0]            pc_valid,
  input  logic [5:0]            pc_page,
  input  logic [23:0]           pc_first,
  input  logic [23:0]           pc_last,
  input  logic [17:0]           pc_head,
  input  logic [17:0]           pc_tail,
  input  logic [143:0]          pc_va,
  input  logic [79:0]           tr_ppn,
  input  logic [1:0]            tr_r,
  input  logic [1:0]            tr_w,
  input  logic [1:0]            tr_x,
  input  logic [1:0]            tr_u,
  input  logic [1:0]            tr_device,
  input  logic [1:0]            tr_fault,
  input  logic [1:0]            hd_valid,
  input  logic [3:0]            hd_page,

  // Stage C packet
  output logic                  c_valid,
  output logic [7:0]            c_tag,
  output logic                  c_overlap,
  output logic [5:0]            c_size_m1,
  output logic                  c_op_end,
  output logic [2:0]            c_keep,
  output logic [2:0]            c_cut,
  output logic                  c_held,
  output logic [2:0][7:0]       c_first,
  output logic [2:0][7:0]       c_last,
  output logic [2:0][5:0]       c_head,
  output logic [2:0][5:0]       c_tail,
  output logic [2:0][11:0]      c_offset,
  output logic [2:0][39:0]      c_ppn,

  // Trim point
  output logic [2:0]            trim_device,
  output logic                  trim_hit,
  output logic                  trim_done,
  output logic [7:0]            trim_elem,
  output logic [7:0]            trim_elem_m1,
  output logic                  trim_exc,
  output logic [1:0]            trim_code,
  output logic [47:0]           trim_addr
);

  localparam int ATTR_R      = 0;
  localparam int ATTR_W      = 1;
  localparam int ATTR_X      = 2;
  localparam int ATTR_U      = 3;
  localparam int ATTR_DEVICE = 4;
  localparam int ATTR_FAULT  = 5;

  // -------------------------------------------------------------------------
  // Page sources
  // -------------------------------------------------------------------------

  logic [1:0][39:0] held_ppn;
  logic [1:0][5:0]  held_attr;
  logic [3:0][39:0] page_ppn;
  logic [3:0][5:0]  page_attr;
  logic [3:0][1:0]  page_cause;

  assign page_ppn[0]  = tr_ppn[39:0];
  assign page_ppn[1]  = tr_ppn[79:40];
  assign page_ppn[2]  = held_ppn[0];
  assign page_ppn[3]  = held_ppn[1];
  assign page_attr[0] = {tr_fault[0], tr_device[0], tr_u[0], tr_x[0], tr_w[0], tr_r[0]};
  assign page_attr[1] = {tr_fault[1], tr_device[1], tr_u[1], tr_x[1], tr_w[1], tr_r[1]};
  assign page_attr[2] = held_attr[0];
  assign page_attr[3] = held_attr[1];

  // Permission check, walker fault first
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic readable;
      logic access_ok;
      logic mode_ok;
      readable  = page_attr[s][ATTR_R] | (page_attr[s][ATTR_X] & pk_mxr);
      access_ok = pk_store ? page_attr[s][ATTR_W] : readable;
      mode_ok   = pk_user ? page_attr[s][ATTR_U] : (~page_attr[s][ATTR_U] | pk_sum);
      if (page_attr[s][ATTR_FAULT]) begin
        page_cause[s] = 2'd1;
      end else if (!(access_ok && mode_ok)) begin
        page_cause[s] = 2'd2;
      end else begin
        page_cause[s] = 2'd0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Pieces
  // -------------------------------------------------------------------------

  logic [2:0][1:0]  code;
  logic [2:0][7:0]  first;
  logic [2:0][7:0]  last;
  logic [2:0][7:0]  first_m1;
  logic [2:0][47:0] va;
  logic [2:0][1:0]  piece_cause;
  logic [2:0]       bad;
  logic [2:0]       past_start;
  logic [8:0]       second_elem;
  logic [2:0]       at_start;
  logic [2:0]       has_second;
  logic [2:0]       device;
  logic [2:0]       device_trim;
  logic [2:0]       stop;
  logic [2:0]       stop_second;
  logic [2:0][7:0]  stop_elem;
  logic [2:0][7:0]  stop_elem_m1;
  logic [2:0][12:0] second_offset;
  logic [2:0][47:0] stop_va;
  logic [2:0][1:0]  stop_cause;
  logic [2:0]       stop_trims;

  always_comb begin
    second_elem = {1'b0, pk_vstart} + 9'd1;
    for (int i = 0; i < 3; i++) begin
      code[i]        = pc_page[2*i +: 2];
      first[i]       = pc_first[8*i +: 8];
      last[i]        = pc_last[8*i +: 8];
      va[i]          = pc_va[48*i +: 48];
      first_m1[i]    = first[i] - 8'd1;
      piece_cause[i] = page_cause[code[i]];
      bad[i]         = pc_valid[i] & (piece_cause[i] != 2'd0);
      past_start[i]  = first[i] > pk_vstart;
      device[i]      = page_attr[code[i]][ATTR_DEVICE];
      at_start[i]    = first[i] == pk_vstart;
      has_second[i]  = ({1'b0, first[i]} <= second_elem) & (second_elem <= {1'b0, last[i]});
    end
  end

  // Device-memory trim enable. The register loads 0 in this stepping, so
  // the trim below never acts. The A1 respin moves its D input to a spare
  // inverter whose input is tied low, so the logic is placed and timed in
  // A0 already.
  logic device_trim_en;

  always_ff @(posedge clk) begin
    device_trim_en <= 1'b0;
  end

  // Device-memory trim. A device piece that starts at vstart trims at
  // vstart + 1 when it holds that element, and not at all otherwise.
  // Element vstart + 1 touches the page, so its offset from the page start
  // lies between -64 and 4095 and 13 bits of the step give it exactly. A
  // negative offset means it starts on the page before.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      device_trim[i]   = device_trim_en & pc_valid[i] & pk_fof & device[i] & (past_start[i] | has_second[i]);
      stop[i]          = bad[i] | device_trim[i];
      stop_second[i]   = ~bad[i] & at_start[i];
      stop_elem[i]     = stop_second[i] ? second_elem[7:0] : first[i];
      stop_elem_m1[i]  = stop_second[i] ? pk_vstart : first_m1[i];
      second_offset[i] = {1'b0, va[i][11:0]} - 13'(pc_head[6*i +: 6]) + pk_step;
      stop_va[i]       = va[i];
      if (stop_second[i]) begin
        stop_va[i][11:0] = second_offset[i][12] ? 12'd0 : second_offset[i][11:0];
      end
      stop_cause[i]    = bad[i] ? piece_cause[i] : 2'd3;
      stop_trims[i]    = ~bad[i] | past_start[i];
    end
  end

  // -------------------------------------------------------------------------
  // Trim point
  // -------------------------------------------------------------------------

  logic [2:0]       fault_sel;
  logic             seen;
  logic             hit;
  logic [2:0][2:0]  first_ge;
  logic [2:0][2:0]  last_ge;
  logic [2:0]       first_ge_old;
  logic [2:0]       last_ge_old;
  logic [2:0]       drop;
  logic [2:0]       cut;
  logic [7:0]       hit_elem;
  logic [7:0]       hit_elem_m1;
  logic [47:0]      hit_va;
  logic [1:0]       hit_cause;
  logic             hit_trims;

  // First faulting or device piece in packet order
  assign fault_sel[0] = stop[0];
  assign fault_sel[1] = stop[1] & ~stop[0];
  assign fault_sel[2] = stop[2] & ~stop[1] & ~stop[0];

  // An earlier trim point of the operation masks every later one
  assign seen = trim_done & ~pk_op_first;
  assign hit  = (|stop) & ~seen;

  // Compares against every candidate point, ahead of the select
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        first_ge[i][j] = first[i] >= stop_elem[j];
        last_ge[i][j]  = last[i] >= stop_elem[j];
      end
      first_ge_old[i] = first[i] >= trim_elem;
      last_ge_old[i]  = last[i] >= trim_elem;
    end
  end

  always_comb begin
    hit_elem    = '0;
    hit_elem_m1 = '0;
    hit_va      = '0;
    hit_cause   = '0;
    hit_trims   = 1'b0;
    for (int j = 0; j < 3; j++) begin
      hit_elem    = hit_elem | ({8{fault_sel[j]}} & stop_elem[j]);
      hit_elem_m1 = hit_elem_m1 | ({8{fault_sel[j]}} & stop_elem_m1[j]);
      hit_va      = hit_va | ({48{fault_sel[j]}} & stop_va[j]);
      hit_cause   = hit_cause | ({2{fault_sel[j]}} & stop_cause[j]);
      hit_trims   = hit_trims | (fault_sel[j] & stop_trims[j]);
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      drop[i] = seen ? first_ge_old[i] : (hit & |(fault_sel & first_ge[i]));
      cut[i]  = seen ? last_ge_old[i] : (hit & |(fault_sel & last_ge[i]));
    end
  end

  // -------------------------------------------------------------------------
  // Stage C registers
  // -------------------------------------------------------------------------

  logic packet_clk;

  vtu_clock_gate u_cg_packet (
    .clk     (clk),
    .en      (take | rst),
    .test_en (scan_en),
    .gclk    (packet_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid   <= 1'b0;
      trim_hit  <= 1'b0;
      trim_done <= 1'b0;
    end else if (take) begin
      c_valid   <= 1'b1;
      trim_hit  <= hit;
      trim_done <= seen | (|stop);
    end else if (advance) begin
      c_valid   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && hit) begin
      trim_elem    <= hit_elem;
      trim_elem_m1 <= hit_elem_m1;
    end
  end

  always_ff @(posedge packet_clk) begin
    c_tag           <= pk_tag;
    c_overlap       <= pk_overlap;
    c_size_m1       <= pk_size_m1;
    c_op_end        <= pk_op_end;
    c_held          <= code[0] == 2'd2;
    trim_exc        <= ~(pk_fof & hit_trims);
    trim_code       <= hit_cause;
    trim_addr       <= hit_va;
    trim_device     <= device;
    for (int i = 0; i < 3; i++) begin
      c_keep[i]   <= pc_valid[i] & ~drop[i];
      c_cut[i]    <= cut[i];
      c_first[i]  <= first[i];
      c_last[i]   <= last[i];
      c_head[i]   <= pc_head[6*i +: 6];
      c_tail[i]   <= pc_tail[6*i +: 6];
      c_offset[i] <= va[i][11:0];
      c_ppn[i]    <= page_ppn[code[i]];
    end
  end

  // -------------------------------------------------------------------------
  // Held pages
  // -------------------------------------------------------------------------

  // Both slots take the page of this packet's code before either is updated
  for (genvar h = 0; h < 2; h++) begin : g_held
    logic        held_clk;
    logic [39:0] ppn;
    logic [5:0]  attr;

    vtu_clock_gate u_cg_held (
      .clk     (clk),
      .en      ((take & hd_valid[h]) | rst),
      .test_en (scan_en),
      .gclk    (held_clk)
    );

    always_ff @(posedge held_clk) begin
      ppn  <= page_ppn[hd_page[2*h +: 2]];
      attr <= page_attr[hd_page[2*h +: 2]];
    end

    assign held_ppn[h]  = ppn;
    assign held_attr[h] = attr;
  end

endmodule
