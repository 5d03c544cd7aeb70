// ---------------------------------------------------------------------------
// vtu_queue.sv    Descriptor input register and 32-entry queue, low-power
//                 version
// ---------------------------------------------------------------------------

module vtu_queue
  import vtu_front_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_now,
  input  logic          scan_en,

  // Descriptor port
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [7:0]    desc_tag,
  input  logic          desc_store,
  input  logic          desc_strided,
  input  logic [47:0]   desc_base_va,
  input  logic [47:0]   desc_stride,
  input  logic [8:0]    desc_vl,
  input  logic [7:0]    desc_vstart,
  input  logic [1:0]    desc_eew,
  input  logic [2:0]    desc_nf,
  input  logic          desc_fof,
  input  logic [15:0]   desc_asid,
  input  logic          desc_user,
  input  logic          desc_mxr,
  input  logic          desc_sum,

  // Read side
  input  logic          rd_take,
  output logic          rd_valid,
  output queue_word_t   rd_word,

  output logic          busy
);

  // -------------------------------------------------------------------------
  // Input register
  // -------------------------------------------------------------------------

  logic         desc_ready_q;
  logic         in_valid_q;
  logic [147:0] in_desc_q;
  queue_word_t  in_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= desc_valid & desc_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    in_desc_q <= {desc_sum, desc_mxr, desc_user, desc_asid, desc_fof, desc_nf, desc_eew, desc_vstart,
                  desc_vl, desc_stride, desc_base_va, desc_strided, desc_store, desc_tag};
  end

  assign in_q = {36'd0, in_desc_q};

  // -------------------------------------------------------------------------
  // Fields computed before the queue
  // -------------------------------------------------------------------------

  logic [6:0]   size;
  logic [13:0]  vstart_bytes;
  logic [11:0]  first_offset;
  logic [12:0]  to_page_end;
  logic         stride_small;
  queue_word_t  wr_word;

  assign size         = 7'(4'(in_q.nf) + 4'd1) << in_q.eew;
  assign vstart_bytes = 14'(in_q.vstart) * 14'(size);
  assign first_offset = in_q.base_va[11:0] + vstart_bytes[11:0];
  assign to_page_end  = 13'd4096 - 13'(first_offset);
  assign stride_small = ($signed(in_q.stride) < $signed(48'(size))) & ($signed(in_q.stride) > -$signed(48'(size)));

  assign wr_word = {3'd0, in_q.strided & stride_small, divide_constant(in_q.nf), to_page_end[2:0],
                    to_page_end >> in_q.eew, in_desc_q};

  // -------------------------------------------------------------------------
  // Queue pointers
  // -------------------------------------------------------------------------

  logic [4:0]  wr_ptr_q;
  logic [4:0]  rd_ptr_q;
  logic [5:0]  count_q;
  logic        rd_valid_q;
  logic        ren;
  logic [5:0]  count_next;
  logic        accept;

  assign ren        = (count_q != 6'd0) & (~rd_valid_q | rd_take);
  assign count_next = count_q + 6'(in_valid_q) - 6'(ren);
  assign accept     = desc_valid & desc_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr_q     <= '0;
      rd_ptr_q     <= '0;
      count_q      <= '0;
      rd_valid_q   <= 1'b0;
      desc_ready_q <= 1'b0;
    end else begin
      wr_ptr_q     <= wr_ptr_q + 5'(in_valid_q);
      rd_ptr_q     <= rd_ptr_q + 5'(ren);
      count_q      <= count_next;
      rd_valid_q   <= ren | (rd_valid_q & ~rd_take);
      desc_ready_q <= accept ? (count_next <= 6'd30) : (count_next <= 6'd31);
    end
  end

  assign desc_ready = desc_ready_q & ~rst_now;
  assign rd_valid   = rd_valid_q;
  assign busy       = in_valid_q | (count_q != 6'd0) | rd_valid_q;

  // -------------------------------------------------------------------------
  // Storage, four macros side by side
  // -------------------------------------------------------------------------

  logic [183:0] wr_bits;
  logic [183:0] rd_bits;

  assign wr_bits = wr_word;
  assign rd_word = rd_bits;

  for (genvar k = 0; k < 4; k++) begin : g_word
    vtu_regfile_32x46 u_ram (
      .clk     (clk),
      .test_en (scan_en),
      .ren     (ren),
      .raddr   (rd_ptr_q),
      .rdata   (rd_bits[46*k +: 46]),
      .wen     (in_valid_q),
      .waddr   (wr_ptr_q),
      .wdata   (wr_bits[46*k +: 46])
    );
  end

endmodule
