// ---------------------------------------------------------------------------
// vtu_seg_runs.sv    Segment former stage F, runs into slot pairs
// ---------------------------------------------------------------------------

module vtu_seg_runs (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Stage C packet
  input  logic                  c_valid,
  input  logic [7:0]            c_tag,
  input  logic                  c_overlap,
  input  logic [5:0]            c_size_m1,
  input  logic                  c_op_end,
  input  logic [2:0]            c_keep,
  input  logic [2:0]            c_cut,
  input  logic                  c_held,
  input  logic [2:0][7:0]       c_first,
  input  logic [2:0][7:0]       c_last,
  input  logic [2:0][5:0]       c_head,
  input  logic [2:0][5:0]       c_tail,
  input  logic [2:0][11:0]      c_offset,
  input  logic [2:0][39:0]      c_ppn,
  input  logic [2:0]            c_device,
  input  logic                  trim_hit,
  input  logic                  trim_done,
  input  logic [7:0]            trim_elem_m1,
  input  logic                  report_full,
  output logic                  advance,
  output logic                  pair_free,

  // Stage F slot pair
  input  logic                  f_push,
  output logic                  f_valid,
  output logic                  f_second,
  output logic [1:0][7:0]       f_tag,
  output logic [1:0][39:0]      f_ppn,
  output logic [1:0][11:0]      f_offset,
  output logic [1:0][7:0]       f_first,
  output logic [1:0][7:0]       f_last,
  output logic [1:0][5:0]       f_head,
  output logic [1:0][5:0]       f_tail,
  output logic [1:0]            f_device,
  output logic [1:0]            f_end,
  output logic [1:0]            f_empty,
  output logic [1:0]            f_need,

  // Waiting runs
  output logic                  carry_valid,
  output logic                  spill_valid
);

  // Run word: ppn, page offset, first, last, head, tail, device
  localparam int RUN_W = 81;

  // -------------------------------------------------------------------------
  // Stage control
  // -------------------------------------------------------------------------

  logic c_go;
  logic f_load;

  assign pair_free = ~f_valid | f_push;
  assign c_go      = c_valid & ~(trim_hit & report_full);
  assign advance   = c_go & pair_free;
  assign f_load    = pair_free & (c_go | spill_valid);

  // -------------------------------------------------------------------------
  // Pieces cut at the trim point
  // -------------------------------------------------------------------------

  // A run cut back to its first element ends at that element's last byte
  // on the page, which is short of S - 1 when the element runs past the
  // page end.
  logic [2:0][7:0]       piece_last;
  logic [2:0][5:0]       piece_tail;
  logic [2:0][5:0]       cut_tail;
  logic [2:0][RUN_W-1:0] piece_run;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [12:0] first_end;
      first_end     = {1'b0, c_offset[i]} + 13'(c_size_m1 - c_head[i]);
      if ((trim_elem_m1 == c_first[i]) & first_end[12]) begin
        cut_tail[i] = c_head[i] + ~c_offset[i][5:0];
      end else begin
        cut_tail[i] = c_size_m1;
      end
      piece_last[i] = c_cut[i] ? trim_elem_m1 : c_last[i];
      piece_tail[i] = c_cut[i] ? cut_tail[i] : c_tail[i];
      piece_run[i]  = {c_ppn[i], c_offset[i], c_first[i], piece_last[i], c_head[i], piece_tail[i], c_device[i]};
    end
  end

  // -------------------------------------------------------------------------
  // Run list: spill or carried run, then pieces
  // -------------------------------------------------------------------------

  // A packet holds whole elements, so every element of a carried run lies
  // before any trim point that a later packet brings, and the carried run is
  // never cut. Data selects below use registers only and leave the slot
  // valid bits to the stage control.
  logic [39:0]      wait_ppn;
  logic [11:0]      wait_offset;
  logic [7:0]       wait_first;
  logic [7:0]       wait_last;
  logic [5:0]       wait_head;
  logic [5:0]       wait_tail;
  logic             wait_device;
  logic [7:0]       wait_tag;
  logic             wait_need;
  logic [RUN_W-1:0] wait_run;
  logic             joins;
  logic             merge;
  logic             lead_data;
  logic [2:0]       piece;
  logic             carry_live;
  logic             lead_valid;
  logic             lead_slot;
  logic             op_done;
  logic             empty_out;
  logic [1:0]       slot_valid;
  logic             third_valid;
  logic [RUN_W-1:0] first_piece;
  logic [RUN_W-1:0] slot0_run;
  logic [RUN_W-1:0] slot1_run;
  logic [RUN_W-1:0] third_run;
  logic [1:0]       slot_end;
  logic [1:0]       slot_need;
  logic [1:0]       slot_empty;

  // A piece on held page 0 continues the page of the carried run
  assign joins      = carry_valid & c_keep[0] & c_held & ~c_overlap;
  assign lead_data  = spill_valid | (carry_valid & ~joins);
  assign piece      = {3{advance}} & c_keep;
  assign carry_live = advance & carry_valid;
  assign merge      = advance & joins;
  assign lead_valid = spill_valid | carry_live;
  assign lead_slot  = lead_valid & ~merge;
  assign op_done    = advance & c_op_end;

  // Surviving pieces are contiguous from piece 0
  assign empty_out = op_done & ~carry_live & ~piece[0];

  assign slot_valid[0] = lead_valid | piece[0] | empty_out;
  assign slot_valid[1] = lead_slot ? (piece[0] | empty_out) : piece[1];
  assign third_valid   = lead_slot ? piece[1] : piece[2];

  assign wait_run    = {wait_ppn, wait_offset, wait_first,
                        joins ? piece_last[0] : wait_last,
                        wait_head,
                        joins ? piece_tail[0] : wait_tail,
                        wait_device};
  assign first_piece = piece_run[0] & {RUN_W{c_keep[0]}};

  // An empty segment takes first_piece with piece 0 dropped, which is all zeros
  assign slot0_run = (spill_valid | carry_valid) ? wait_run : first_piece;

  assign slot1_run = lead_data ? first_piece : piece_run[1];
  assign third_run = lead_data ? piece_run[1] : piece_run[2];

  // Last segment of the operation
  assign slot_end[0]   = spill_valid | (op_done & ~third_valid & ~slot_valid[1]);
  assign slot_end[1]   = op_done & ~third_valid & slot_valid[1];
  assign slot_need[0]  = spill_valid ? wait_need : (slot_end[0] & trim_done);
  assign slot_need[1]  = slot_end[1] & trim_done;
  assign slot_empty[0] = ~lead_valid & ~piece[0];
  assign slot_empty[1] = lead_slot & ~piece[0];

  // -------------------------------------------------------------------------
  // Waiting run
  // -------------------------------------------------------------------------

  // The carried run and the spill share one register. Every advance takes
  // the run that waits, so the register can load the third run at each one.
  logic wait_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_valid <= 1'b0;
      spill_valid <= 1'b0;
    end else begin
      if (advance) begin
        carry_valid <= third_valid & ~c_op_end;
      end
      if (f_load) begin
        spill_valid <= advance & third_valid & c_op_end;
      end
    end
  end

  vtu_clock_gate u_cg_wait (
    .clk     (clk),
    .en      (advance | rst),
    .test_en (scan_en),
    .gclk    (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    {wait_ppn, wait_offset, wait_first, wait_last, wait_head, wait_tail, wait_device} <= third_run;
    wait_tag  <= c_tag;
    wait_need <= trim_done;
  end

  // -------------------------------------------------------------------------
  // Stage F registers
  // -------------------------------------------------------------------------

  logic pair_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      f_valid <= 1'b0;
    end else if (f_load) begin
      f_valid <= slot_valid[0];
    end else if (f_push) begin
      f_valid <= 1'b0;
    end
  end

  vtu_clock_gate u_cg_pair (
    .clk     (clk),
    .en      (f_load | rst),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    f_second   <= slot_valid[1];
    f_tag[0]   <= spill_valid ? wait_tag : c_tag;
    f_tag[1]   <= c_tag;
    f_end      <= slot_end;
    f_empty    <= slot_empty;
    f_need     <= slot_need;
    {f_ppn[0], f_offset[0], f_first[0], f_last[0], f_head[0], f_tail[0], f_device[0]} <= slot0_run;
    {f_ppn[1], f_offset[1], f_first[1], f_last[1], f_head[1], f_tail[1], f_device[1]} <= slot1_run;
  end

endmodule
