// ---------------------------------------------------------------------------
// vtu_sequencer.sv    Operation register, setup and group sequencer
// ---------------------------------------------------------------------------

module vtu_sequencer
  import vtu_front_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Queue read side
  input  logic                   rd_valid,
  input  queue_word_t            rd_word,
  output logic                   rd_take,

  // Advance of the sequencer and lane stages
  input  logic                   en_lane,
  output logic                   gclk_lane,

  // Sequencer stage, to the lane adders
  output logic [LANES*48-1:0]    group_base,
  output logic [LANES*48-1:0]    lane_offset,
  output logic [5:0]             lane_size_m1,

  // Lane stage
  output logic                   ln_valid,
  output logic                   ln_unit,
  output logic                   ln_empty,
  output logic                   ln_first,
  output logic                   ln_last,
  output logic [7:0]             ln_gfirst,
  output logic [LANES-1:0]       ln_mask,
  output op_info_t               ln_op,
  output logic [7:0]             ln_last_elem,
  output logic [35:0]            ln_vpn,
  output logic [2:0][13:0]       ln_uq,
  output logic [1:0][5:0]        ln_ur,
  output logic                   ln_upage0_last,
  output logic                   ln_upage1_valid,
  output logic                   ln_upage1_last,

  output logic                   busy
);

  // -------------------------------------------------------------------------
  // Constant tables
  // -------------------------------------------------------------------------

  // Elements per page and remainder, for one and for two pages, by {eew, nf}
  function automatic logic [38:0] page_steps(input logic [1:0] eew, input logic [2:0] nf);
    logic [38:0] result;
    int          size;
    result = '0;
    for (int i = 0; i < 32; i++) begin
      size = ((i % 8) + 1) << (i / 8);
      if ({eew, nf} == 5'(i)) begin
        result = {13'(4096 / size), 6'(4096 % size), 14'(8192 / size), 6'(8192 % size)};
      end
    end
    return result;
  endfunction

  function automatic logic [19:0] page_step(input logic [13:0] q, input logic [5:0] r,
                                            input logic [13:0] e, input logic [5:0] rs,
                                            input logic [6:0] size);
    logic [6:0] total;
    logic       carry;
    total = 7'(r) + 7'(rs);
    carry = total >= size;
    return {14'(q + e + 14'(carry)), 6'(carry ? total - size : total)};
  endfunction

  // Lanes served by each copy of the group base
  localparam int LANES_PER_BASE = 3;
  localparam int BASE_COPIES    = (LANES + LANES_PER_BASE - 1) / LANES_PER_BASE;

  // -------------------------------------------------------------------------
  // Stage enables
  // -------------------------------------------------------------------------

  logic seq_valid_q;
  logic seq_last_q;
  logic op_valid_q;
  logic seq_take;
  logic op_load;
  logic gclk_op;
  logic gclk_seq;

  assign seq_take = en_lane & (~seq_valid_q | seq_last_q);
  assign op_load  = ~op_valid_q | seq_take;
  assign rd_take  = rd_valid & op_load;

  vtu_clock_gate u_gate_op (
    .clk     (clk),
    .en      (op_load | rst),
    .test_en (scan_en),
    .gclk    (gclk_op)
  );

  vtu_clock_gate u_gate_seq (
    .clk     (clk),
    .en      (en_lane | rst),
    .test_en (scan_en),
    .gclk    (gclk_seq)
  );

  vtu_clock_gate u_gate_lane (
    .clk     (clk),
    .en      (en_lane | rst),
    .test_en (scan_en),
    .gclk    (gclk_lane)
  );

  // -------------------------------------------------------------------------
  // Operation register
  // -------------------------------------------------------------------------

  logic [6:0]   rd_size;
  logic [47:0]  rd_multiplicand;
  logic [12:0]  rd_divide_x;
  logic [15:0]  rd_divide_m;
  logic [8:0]   rd_count;
  logic [12:0]  rd_to_page_end;

  assign rd_size         = 7'(4'(rd_word.nf) + 4'd1) << rd_word.eew;
  assign rd_multiplicand = rd_word.strided ? rd_word.stride : 48'(rd_size);
  assign rd_divide_x     = rd_word.to_page_end_units;
  assign rd_divide_m     = rd_word.divide_m;
  assign rd_count        = (rd_word.vl > 9'(rd_word.vstart)) ? (rd_word.vl - 9'(rd_word.vstart)) : 9'd0;
  assign rd_to_page_end  = (rd_word.to_page_end_units << rd_word.eew) | 13'(rd_word.page_end_low & 3'((4'd1 << rd_word.eew) - 4'd1));

  op_info_t     op_info_q;
  logic         op_unit_q;
  logic         op_empty_q;
  logic [8:0]   op_count_q;
  logic [7:0]   op_last_elem_q;
  logic [47:0]  op_base_q;
  logic [47:0]  op_stride_q;
  logic [47:0]  op_mul_low_q;
  logic [43:0]  op_mul_high_q;
  logic [3:0][16:0] op_div_part_q;
  logic [12:0]  op_div_x_q;
  logic [2:0]   op_nf_q;
  logic [1:0]   op_eew_q;
  logic [2:0]   op_d_low_q;
  logic [11:0]  op_first_offset_q;
  logic [6:0]   op_size_q;
  logic [38:0]  op_steps_q;

  always_ff @(posedge gclk_op) begin
    if (rst) begin
      op_valid_q <= 1'b0;
    end else begin
      op_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge gclk_op) begin
    op_info_q.tag      <= rd_word.tag;
    op_info_q.store    <= rd_word.store;
    op_info_q.user     <= rd_word.user;
    op_info_q.mxr      <= rd_word.mxr;
    op_info_q.sum      <= rd_word.sum;
    op_info_q.fof      <= rd_word.fof;
    op_info_q.overlap  <= rd_word.overlap;
    op_info_q.descend  <= rd_word.strided & rd_word.stride[47];
    op_info_q.vstart   <= rd_word.vstart;
    op_info_q.size_m1  <= 6'(rd_size - 7'd1);
    op_info_q.step     <= rd_word.strided ? rd_word.stride[12:0] : 13'(rd_size);
    op_info_q.asid     <= rd_word.asid;
    op_unit_q          <= ~rd_word.strided;
    op_empty_q         <= rd_count == 9'd0;
    op_count_q         <= rd_count;
    op_last_elem_q     <= 8'(rd_word.vl - 9'd1);
    op_base_q          <= rd_word.base_va;
    op_stride_q        <= rd_word.strided ? rd_word.stride : 48'd0;
    op_mul_low_q       <= 48'(rd_multiplicand * 48'(rd_word.vstart[3:0]));
    op_mul_high_q      <= 44'(rd_multiplicand * 48'(rd_word.vstart[7:4]));
    op_div_part_q[0]   <= 17'(rd_divide_x) * 17'(rd_divide_m[3:0]);
    op_div_part_q[1]   <= 17'(rd_divide_x) * 17'(rd_divide_m[7:4]);
    op_div_part_q[2]   <= 17'(rd_divide_x) * 17'(rd_divide_m[11:8]);
    op_div_part_q[3]   <= 17'(rd_divide_x) * 17'(rd_divide_m[15:12]);
    op_div_x_q         <= rd_divide_x;
    op_nf_q            <= rd_word.nf;
    op_eew_q           <= rd_word.eew;
    op_d_low_q         <= rd_word.page_end_low;
    op_first_offset_q  <= 12'(13'd0 - rd_to_page_end);
    op_size_q          <= rd_size;
    op_steps_q         <= page_steps(rd_word.eew, rd_word.nf);
  end

  // -------------------------------------------------------------------------
  // Operation setup
  // -------------------------------------------------------------------------

  logic [47:0]            setup_base;
  logic [LANES-1:1][47:0] setup_offset;
  logic [47:0]            setup_step;
  logic [28:0]            div_sum;
  logic [12:0]            div_q;
  logic [2:0]             div_r;
  logic [5:0]             setup_head;
  logic [15:0]            last_byte;
  logic [2:0]             setup_pages_m1;
  logic                   setup_last;

  assign setup_base = op_base_q + op_mul_low_q + {op_mul_high_q, 4'd0};

  for (genvar k = 1; k < LANES; k++) begin : g_offset
    assign setup_offset[k] = op_stride_q * 48'(k);
  end

  assign setup_step = op_stride_q * 48'(LANES);

  // First page boundary: element and byte offset within it. The product
  // by the reciprocal is registered in four parts to keep the queue read
  // path short.
  assign div_sum    = 29'(op_div_part_q[0]) + {8'd0, op_div_part_q[1], 4'd0} + {4'd0, op_div_part_q[2], 8'd0} + {op_div_part_q[3], 12'd0};
  assign div_q      = (op_nf_q == 3'd0) ? op_div_x_q : div_sum[28:16];
  assign div_r      = op_div_x_q[2:0] - 3'(div_q[2:0] * 3'(op_nf_q + 3'd1));
  assign setup_head = (6'(div_r) << op_eew_q) | 6'(op_d_low_q & 3'((4'd1 << op_eew_q) - 4'd1));

  assign last_byte      = 16'(op_first_offset_q) + 16'(op_count_q) * 16'(op_size_q) - 16'd1;
  assign setup_pages_m1 = last_byte[14:12];

  always_comb begin
    if (op_empty_q) begin
      setup_last = 1'b1;
    end else if (op_unit_q) begin
      setup_last = setup_pages_m1 <= 3'd1;
    end else begin
      setup_last = op_count_q <= 9'(LANES);
    end
  end

  // -------------------------------------------------------------------------
  // Sequencer stage
  // -------------------------------------------------------------------------

  logic                          seq_unit_q;
  logic                          seq_empty_q;
  logic                          seq_first_q;
  op_info_t                      seq_op_q;
  logic [47:0]                   seq_base_q;
  logic [BASE_COPIES-1:0][47:0]  seq_lane_base_q;
  logic [LANES-1:1][47:0]        seq_offset_q;
  logic [47:0]                   seq_step_q;
  logic [7:0]                    seq_gfirst_q;
  logic [8:0]                    seq_left_q;
  logic [7:0]                    seq_last_elem_q;
  logic [35:0]                   seq_vpn_q;
  logic [13:0]                   seq_qa_q;
  logic [5:0]                    seq_ra_q;
  logic [13:0]                   seq_qb_q;
  logic [5:0]                    seq_rb_q;
  logic [1:0]                    seq_pair_q;
  logic [2:0]                    seq_pages_m1_q;
  logic [38:0]                   seq_steps_q;
  logic [6:0]                    seq_size_q;

  logic [19:0]                   step_one;
  logic [19:0]                   step_two;
  logic [3:0]                    pair_page;
  logic                          advance_last;
  logic [47:0]                   next_base;

  assign step_one  = page_step(seq_qb_q, seq_rb_q, 14'(seq_steps_q[38:26]), seq_steps_q[25:20], seq_size_q);
  assign step_two  = page_step(seq_qb_q, seq_rb_q, seq_steps_q[19:6], seq_steps_q[5:0], seq_size_q);
  assign pair_page = {seq_pair_q, 1'b0} + 4'd2;
  assign next_base = seq_base_q + seq_step_q;

  always_comb begin
    if (seq_unit_q) begin
      advance_last = (pair_page + 4'd1) >= 4'(seq_pages_m1_q);
    end else begin
      advance_last = seq_left_q <= 9'(2 * LANES);
    end
  end

  always_ff @(posedge gclk_seq) begin
    if (rst) begin
      seq_valid_q <= 1'b0;
      seq_last_q  <= 1'b0;
      seq_first_q <= 1'b0;
    end else if (seq_take) begin
      seq_valid_q <= op_valid_q;
      seq_last_q  <= op_valid_q & setup_last;
      seq_first_q <= 1'b1;
    end else begin
      seq_last_q  <= advance_last;
      seq_first_q <= 1'b0;
    end
  end

  always_ff @(posedge gclk_seq) begin
    if (seq_take) begin
      seq_unit_q      <= op_unit_q;
      seq_empty_q     <= op_empty_q;
      seq_op_q        <= op_info_q;
      seq_base_q      <= setup_base;
      seq_lane_base_q <= {BASE_COPIES{setup_base}};
      seq_offset_q    <= setup_offset;
      seq_step_q      <= setup_step;
      seq_gfirst_q    <= op_info_q.vstart;
      seq_left_q      <= op_count_q;
      seq_last_elem_q <= op_last_elem_q;
      seq_vpn_q       <= setup_base[47:12];
      seq_qa_q        <= '0;
      seq_ra_q        <= '0;
      seq_qb_q        <= 14'(div_q);
      seq_rb_q        <= setup_head;
      seq_pair_q      <= '0;
      seq_pages_m1_q  <= setup_pages_m1;
      seq_steps_q     <= op_steps_q;
      seq_size_q      <= op_size_q;
    end else if (seq_unit_q) begin
      seq_vpn_q  <= seq_vpn_q + 36'd2;
      seq_qa_q   <= step_one[19:6];
      seq_ra_q   <= step_one[5:0];
      seq_qb_q   <= step_two[19:6];
      seq_rb_q   <= step_two[5:0];
      seq_pair_q <= seq_pair_q + 2'd1;
    end else begin
      seq_base_q      <= next_base;
      seq_lane_base_q <= {BASE_COPIES{next_base}};
      seq_gfirst_q    <= seq_gfirst_q + 8'(LANES);
      seq_left_q      <= seq_left_q - 9'(LANES);
    end
  end

  // The group base drives every lane adder, so each lane reads the copy
  // placed with its neighbours.
  for (genvar k = 0; k < LANES; k++) begin : g_base
    assign group_base[48*k +: 48] = seq_lane_base_q[k / LANES_PER_BASE];
  end

  assign lane_offset  = {seq_offset_q, 48'd0};
  assign lane_size_m1 = seq_op_q.size_m1;

  // -------------------------------------------------------------------------
  // Lane stage
  // -------------------------------------------------------------------------

  logic [LANES-1:0] lane_mask;

  for (genvar k = 0; k < LANES; k++) begin : g_mask
    assign lane_mask[k] = seq_left_q > 9'(k);
  end

  always_ff @(posedge gclk_lane) begin
    if (rst) begin
      ln_valid <= 1'b0;
    end else begin
      ln_valid <= seq_valid_q;
    end
  end

  always_ff @(posedge gclk_lane) begin
    ln_unit         <= seq_unit_q;
    ln_empty        <= seq_empty_q;
    ln_first        <= seq_first_q;
    ln_last         <= seq_last_q;
    ln_gfirst       <= seq_gfirst_q;
    ln_mask         <= seq_empty_q ? '0 : lane_mask;
    ln_op           <= seq_op_q;
    ln_last_elem    <= seq_last_elem_q;
    ln_vpn          <= seq_vpn_q;
    ln_uq           <= {step_one[19:6], seq_qb_q, seq_qa_q};
    ln_ur           <= {seq_rb_q, seq_ra_q};
    ln_upage0_last  <= {seq_pair_q, 1'b0} == 3'(seq_pages_m1_q);
    ln_upage1_valid <= {seq_pair_q, 1'b1} <= 3'(seq_pages_m1_q);
    ln_upage1_last  <= {seq_pair_q, 1'b1} == 3'(seq_pages_m1_q);
  end

  assign busy = op_valid_q | seq_valid_q | ln_valid;

endmodule
