// ---------------------------------------------------------------------------
// vtu_seg_output.sv    Segment skid buffer, lane masks and output slots
// ---------------------------------------------------------------------------

module vtu_seg_output #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_now,
  input  logic                  scan_en,

  // Stage F slot pair
  input  logic                  f_valid,
  input  logic                  f_second,
  input  logic [1:0][7:0]       f_tag,
  input  logic [1:0][39:0]      f_ppn,
  input  logic [1:0][11:0]      f_offset,
  input  logic [1:0][7:0]       f_first,
  input  logic [1:0][7:0]       f_last,
  input  logic [1:0][5:0]       f_head,
  input  logic [1:0][5:0]       f_tail,
  input  logic [1:0]            f_device,
  input  logic [1:0]            f_end,
  input  logic [1:0]            f_empty,
  input  logic [1:0]            f_need,
  output logic                  f_push,

  // Report handshake
  input  logic                  report_taken,

  // Segment port
  output logic [1:0]            seg_valid,
  input  logic                  seg_ready,
  output logic [2*8-1:0]        seg_tag,
  output logic [2*52-1:0]       seg_pa,
  output logic [2*8-1:0]        seg_first_elem,
  output logic [2*8-1:0]        seg_last_elem,
  output logic [2*LANES-1:0]    seg_lanes,
  output logic [2*6-1:0]        seg_head,
  output logic [2*6-1:0]        seg_tail,
  output logic [1:0]            seg_last,
  output logic [1:0]            seg_device,

  // Occupancy
  output logic [1:0]            skid_count,
  output logic                  out_valid
);

  // Slot word: lanes, tag, ppn, page offset, first, last, head, tail, device, end, need
  localparam int SLOT_W = LANES + 91;
  localparam int PAIR_W = 2 * SLOT_W + 1;

  // -------------------------------------------------------------------------
  // Skid buffer
  // -------------------------------------------------------------------------

  // Two pairs of skid cover the registered stall: a pair that F pushes while
  // seg_ready is low, and the one behind it that the stall could not stop.
  logic [1:0][LANES-1:0]  f_lanes;
  logic [PAIR_W-1:0]      f_pair;
  logic [1:0][PAIR_W-1:0] skid;
  logic                   write_ptr;
  logic                   read_ptr;
  logic                   from_skid;
  logic                   bypass;
  logic                   out_load;

  // Lane of every element from first to last, all lanes once the run wraps.
  // The masks are formed ahead of the skid buffer, so that the remainder by
  // LANES stays off the path from the skid select to the output slots.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [7:0] low;
      logic [7:0] high;
      logic       full;
      low  = f_first[s] % 8'(LANES);
      high = f_last[s] % 8'(LANES);
      full = (f_last[s] - f_first[s]) >= 8'(LANES - 1);
      for (int l = 0; l < LANES; l++) begin
        logic above_low;
        logic below_high;
        above_low  = 8'(l) >= low;
        below_high = 8'(l) <= high;
        if (f_empty[s]) begin
          f_lanes[s][l] = 1'b0;
        end else if (full) begin
          f_lanes[s][l] = 1'b1;
        end else if (low <= high) begin
          f_lanes[s][l] = above_low & below_high;
        end else begin
          f_lanes[s][l] = above_low | below_high;
        end
      end
    end
  end

  always_comb begin
    f_pair[PAIR_W-1] = f_second;
    for (int s = 0; s < 2; s++) begin
      f_pair[SLOT_W*s +: SLOT_W] = {f_lanes[s], f_tag[s], f_ppn[s], f_offset[s], f_first[s], f_last[s],
                                    f_head[s], f_tail[s], f_device[s], f_end[s], f_need[s]};
    end
  end

  assign f_push    = f_valid & (skid_count != 2'd2);
  assign from_skid = skid_count != 2'd0;
  assign bypass    = out_load & ~from_skid;

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic skid_clk;

    vtu_clock_gate u_cg_skid (
      .clk     (clk),
      .en      ((f_push & (write_ptr == e)) | rst),
      .test_en (scan_en),
      .gclk    (skid_clk)
    );

    logic [PAIR_W-1:0] entry;

    always_ff @(posedge skid_clk) begin
      entry <= f_pair;
    end

    assign skid[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      write_ptr  <= 1'b0;
      read_ptr   <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, f_push & ~bypass} - {1'b0, out_load & from_skid};
      write_ptr  <= write_ptr ^ (f_push & ~bypass);
      read_ptr   <= read_ptr ^ (out_load & from_skid);
    end
  end

  // -------------------------------------------------------------------------
  // Source pair
  // -------------------------------------------------------------------------

  logic [PAIR_W-1:0]      source;
  logic                   source_valid;
  logic                   source_second;
  logic [1:0][7:0]        source_tag;
  logic [1:0][39:0]       source_ppn;
  logic [1:0][11:0]       source_offset;
  logic [1:0][7:0]        source_first;
  logic [1:0][7:0]        source_last;
  logic [1:0][5:0]        source_head;
  logic [1:0][5:0]        source_tail;
  logic [1:0]             source_device;
  logic [1:0]             source_end;
  logic [1:0]             source_need;
  logic [1:0][LANES-1:0]  source_lanes;

  assign source        = from_skid ? skid[read_ptr] : f_pair;
  assign source_valid  = from_skid | f_valid;
  assign source_second = source[PAIR_W-1];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      {source_lanes[s], source_tag[s], source_ppn[s], source_offset[s], source_first[s], source_last[s],
       source_head[s], source_tail[s], source_device[s], source_end[s], source_need[s]} = source[SLOT_W*s +: SLOT_W];
    end
  end

  // -------------------------------------------------------------------------
  // Report credit
  // -------------------------------------------------------------------------

  // A last segment of a reported operation loads only once its report has
  // been taken. Reports and last segments are both in operation order, so a
  // count of taken reports not yet matched is enough.
  logic [3:0] credit;
  logic [3:0] credit_now;
  logic [1:0] source_need_count;
  logic       credit_ok;

  assign source_need_count = {1'b0, source_need[0]} + {1'b0, source_need[1] & source_second};
  assign credit_now        = credit + {3'd0, report_taken};
  assign credit_ok         = credit_now >= {2'd0, source_need_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 4'd0;
    end else if (out_load) begin
      credit <= credit_now - {2'd0, source_need_count};
    end else begin
      credit <= credit_now;
    end
  end

  // -------------------------------------------------------------------------
  // Output slots
  // -------------------------------------------------------------------------

  logic       out_second;
  logic       out_clk;

  assign out_load = (~out_valid | seg_ready) & source_valid & credit_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      out_second <= 1'b0;
    end else if (out_load) begin
      out_valid  <= 1'b1;
      out_second <= source_second;
    end else if (seg_ready) begin
      out_valid  <= 1'b0;
      out_second <= 1'b0;
    end
  end

  vtu_clock_gate u_cg_out (
    .clk     (clk),
    .en      (out_load | rst),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int s = 0; s < 2; s++) begin
      seg_tag[8*s +: 8]            <= source_tag[s];
      seg_pa[52*s +: 52]           <= {source_ppn[s], source_offset[s]};
      seg_first_elem[8*s +: 8]     <= source_first[s];
      seg_last_elem[8*s +: 8]      <= source_last[s];
      seg_lanes[LANES*s +: LANES]  <= source_lanes[s];
      seg_head[6*s +: 6]           <= source_head[s];
      seg_tail[6*s +: 6]           <= source_tail[s];
      seg_last[s]                  <= source_end[s];
      seg_device[s]                <= source_device[s];
    end
  end

  // The synchronizer's reset asserts before the edge that clears the slots
  assign seg_valid = {out_second, out_valid} & {2{~rst_now}};

endmodule
