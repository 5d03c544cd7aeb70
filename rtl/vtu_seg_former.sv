// ---------------------------------------------------------------------------
// vtu_seg_former.sv    Segment former, output stage and trim report
// ---------------------------------------------------------------------------

module vtu_seg_former #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_now,
  input  logic                  scan_en,

  // Packet from the T stage
  input  logic                  pk_valid,
  output logic                  pk_stall,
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
  input  logic                  pk_op_empty,

  // Pieces
  input  logic [2:0]            pc_valid,
  input  logic [5:0]            pc_page,
  input  logic [23:0]           pc_first,
  input  logic [23:0]           pc_last,
  input  logic [17:0]           pc_head,
  input  logic [17:0]           pc_tail,
  input  logic [143:0]          pc_va,

  // Translations of new pages
  input  logic [1:0]            tr_valid,
  input  logic [79:0]           tr_ppn,
  input  logic [1:0]            tr_r,
  input  logic [1:0]            tr_w,
  input  logic [1:0]            tr_x,
  input  logic [1:0]            tr_u,
  input  logic [1:0]            tr_device,
  input  logic [1:0]            tr_fault,

  // Held page updates
  input  logic [1:0]            hd_valid,
  input  logic [3:0]            hd_page,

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

  // Trim and fault report
  output logic                  trim_valid,
  input  logic                  trim_ready,
  output logic [7:0]            trim_tag,
  output logic                  trim_exception,
  output logic [8:0]            trim_vl,
  output logic [47:0]           trim_va,
  output logic [1:0]            trim_cause,

  output logic                  idle
);

  // -------------------------------------------------------------------------
  // Stage C: checks and trim point
  // -------------------------------------------------------------------------

  logic             take;
  logic             advance;
  logic             c_valid;
  logic [7:0]       c_tag;
  logic             c_overlap;
  logic [5:0]       c_size_m1;
  logic             c_op_end;
  logic [2:0]       c_keep;
  logic [2:0]       c_cut;
  logic             c_held;
  logic [2:0][7:0]  c_first;
  logic [2:0][7:0]  c_last;
  logic [2:0][5:0]  c_head;
  logic [2:0][5:0]  c_tail;
  logic [2:0][11:0] c_offset;
  logic [2:0][39:0] c_ppn;
  logic [2:0]       trim_device;
  logic             trim_hit;
  logic             trim_done;
  logic [7:0]       trim_elem;
  logic [7:0]       trim_elem_m1;
  logic             trim_exc;
  logic [1:0]       trim_code;
  logic [47:0]      trim_addr;

  assign take = pk_valid & ~pk_stall;

  vtu_seg_check u_check (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .take         (take),
    .advance      (advance),
    .pk_tag       (pk_tag),
    .pk_store     (pk_store),
    .pk_user      (pk_user),
    .pk_mxr       (pk_mxr),
    .pk_sum       (pk_sum),
    .pk_fof       (pk_fof),
    .pk_overlap   (pk_overlap),
    .pk_vstart    (pk_vstart),
    .pk_size_m1   (pk_size_m1),
    .pk_step      (pk_step),
    .pk_op_first  (pk_op_first),
    .pk_op_end    (pk_op_end),
    .pc_valid     (pc_valid),
    .pc_page      (pc_page),
    .pc_first     (pc_first),
    .pc_last      (pc_last),
    .pc_head      (pc_head),
    .pc_tail      (pc_tail),
    .pc_va        (pc_va),
    .tr_ppn       (tr_ppn),
    .tr_r         (tr_r),
    .tr_w         (tr_w),
    .tr_x         (tr_x),
    .tr_u         (tr_u),
    .tr_device    (tr_device),
    .tr_fault     (tr_fault),
    .hd_valid     (hd_valid),
    .hd_page      (hd_page),
    .c_valid      (c_valid),
    .c_tag        (c_tag),
    .c_overlap    (c_overlap),
    .c_size_m1    (c_size_m1),
    .c_op_end     (c_op_end),
    .c_keep       (c_keep),
    .c_cut        (c_cut),
    .c_held       (c_held),
    .c_first      (c_first),
    .c_last       (c_last),
    .c_head       (c_head),
    .c_tail       (c_tail),
    .c_offset     (c_offset),
    .c_ppn        (c_ppn),
    .trim_device  (trim_device),
    .trim_hit     (trim_hit),
    .trim_done    (trim_done),
    .trim_elem    (trim_elem),
    .trim_elem_m1 (trim_elem_m1),
    .trim_exc     (trim_exc),
    .trim_code    (trim_code),
    .trim_addr    (trim_addr)
  );

  // -------------------------------------------------------------------------
  // Stage F: runs
  // -------------------------------------------------------------------------

  logic             pair_free;
  logic             report_full;
  logic             f_push;
  logic             f_valid;
  logic             f_second;
  logic [1:0][7:0]  f_tag;
  logic [1:0][39:0] f_ppn;
  logic [1:0][11:0] f_offset;
  logic [1:0][7:0]  f_first;
  logic [1:0][7:0]  f_last;
  logic [1:0][5:0]  f_head;
  logic [1:0][5:0]  f_tail;
  logic [1:0]       f_device;
  logic [1:0]       f_end;
  logic [1:0]       f_empty;
  logic [1:0]       f_need;
  logic             carry_valid;
  logic             spill_valid;

  vtu_seg_runs u_runs (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .c_valid      (c_valid),
    .c_tag        (c_tag),
    .c_overlap    (c_overlap),
    .c_size_m1    (c_size_m1),
    .c_op_end     (c_op_end),
    .c_keep       (c_keep),
    .c_cut        (c_cut),
    .c_held       (c_held),
    .c_first      (c_first),
    .c_last       (c_last),
    .c_head       (c_head),
    .c_tail       (c_tail),
    .c_offset     (c_offset),
    .c_ppn        (c_ppn),
    .c_device     (trim_device),
    .trim_hit     (trim_hit),
    .trim_done    (trim_done),
    .trim_elem_m1 (trim_elem_m1),
    .report_full  (report_full),
    .advance      (advance),
    .pair_free    (pair_free),
    .f_push       (f_push),
    .f_valid      (f_valid),
    .f_second     (f_second),
    .f_tag        (f_tag),
    .f_ppn        (f_ppn),
    .f_offset     (f_offset),
    .f_first      (f_first),
    .f_last       (f_last),
    .f_head       (f_head),
    .f_tail       (f_tail),
    .f_device     (f_device),
    .f_end        (f_end),
    .f_empty      (f_empty),
    .f_need       (f_need),
    .carry_valid  (carry_valid),
    .spill_valid  (spill_valid)
  );

  // -------------------------------------------------------------------------
  // Stage O: segment slots
  // -------------------------------------------------------------------------

  logic       report_taken;
  logic [1:0] skid_count;
  logic       out_valid;

  vtu_seg_output #(
    .LANES (LANES)
  ) u_output (
    .clk            (clk),
    .rst            (rst),
    .rst_now        (rst_now),
    .scan_en        (scan_en),
    .f_valid        (f_valid),
    .f_second       (f_second),
    .f_tag          (f_tag),
    .f_ppn          (f_ppn),
    .f_offset       (f_offset),
    .f_first        (f_first),
    .f_last         (f_last),
    .f_head         (f_head),
    .f_tail         (f_tail),
    .f_device       (f_device),
    .f_end          (f_end),
    .f_empty        (f_empty),
    .f_need         (f_need),
    .f_push         (f_push),
    .report_taken   (report_taken),
    .seg_valid      (seg_valid),
    .seg_ready      (seg_ready),
    .seg_tag        (seg_tag),
    .seg_pa         (seg_pa),
    .seg_first_elem (seg_first_elem),
    .seg_last_elem  (seg_last_elem),
    .seg_lanes      (seg_lanes),
    .seg_head       (seg_head),
    .seg_tail       (seg_tail),
    .seg_last       (seg_last),
    .seg_device     (seg_device),
    .skid_count     (skid_count),
    .out_valid      (out_valid)
  );

  // -------------------------------------------------------------------------
  // Trim and fault report
  // -------------------------------------------------------------------------

  logic [1:0] report_count;

  vtu_trim_report u_report (
    .clk            (clk),
    .rst            (rst),
    .rst_now        (rst_now),
    .scan_en        (scan_en),
    .push           (advance & trim_hit),
    .push_tag       (c_tag),
    .push_exception (trim_exc),
    .push_elem      (trim_elem),
    .push_va        (trim_addr),
    .push_cause     (trim_code),
    .trim_valid     (trim_valid),
    .trim_ready     (trim_ready),
    .trim_tag       (trim_tag),
    .trim_exception (trim_exception),
    .trim_vl        (trim_vl),
    .trim_va        (trim_va),
    .trim_cause     (trim_cause),
    .report_taken   (report_taken),
    .report_full    (report_full),
    .report_count   (report_count)
  );

  // -------------------------------------------------------------------------
  // Packet stall
  // -------------------------------------------------------------------------

  // The stall is registered, so it is set from the state after this edge on
  // the assumption that neither output port takes anything: a packet taken
  // at the next edge must find stage C free whatever seg_ready and trim_ready
  // do.
  logic       pair_next;
  logic [1:0] skid_next;
  logic       packet_next;
  logic       report_next;
  logic [1:0] reports_next;
  logic       stall_next;

  assign skid_next    = skid_count + {1'b0, f_push};
  assign pair_next    = (f_valid & ~f_push) | (pair_free & ((c_valid & ~(trim_hit & report_full)) | spill_valid));
  assign packet_next  = take | (c_valid & ~advance);
  assign report_next  = take | trim_hit;
  assign reports_next = report_count + {1'b0, advance & trim_hit};
  assign stall_next   = packet_next & ((pair_next & (skid_next == 2'd2)) | (report_next & (reports_next == 2'd2)));

  always_ff @(posedge clk) begin
    if (rst) begin
      pk_stall <= 1'b0;
    end else begin
      pk_stall <= stall_next;
    end
  end

  assign idle = ~(c_valid | f_valid | carry_valid | spill_valid | (skid_count != 2'd0) | out_valid | (report_count != 2'd0));

endmodule
