// ---------------------------------------------------------------------------
// vtu.sv    Vector address translation unit, top level, low-power version
// ---------------------------------------------------------------------------

module vtu #(
  parameter int LANES = 11
) (
  // Clocks and resets
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  axi_clk,
  input  logic                  axi_rst_n,

  // Scan
  input  logic                  scan_en,
  input  logic [16:0]           scan_in,
  output logic [16:0]           scan_out,

  // Descriptor in (west)
  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [7:0]            desc_tag,
  input  logic                  desc_store,
  input  logic                  desc_strided,
  input  logic [47:0]           desc_base_va,
  input  logic [47:0]           desc_stride,
  input  logic [8:0]            desc_vl,
  input  logic [7:0]            desc_vstart,
  input  logic [1:0]            desc_eew,
  input  logic [2:0]            desc_nf,
  input  logic                  desc_fof,
  input  logic [15:0]           desc_asid,
  input  logic                  desc_user,
  input  logic                  desc_mxr,
  input  logic                  desc_sum,

  // Trim and fault report out (west)
  output logic                  trim_valid,
  input  logic                  trim_ready,
  output logic [7:0]            trim_tag,
  output logic                  trim_exception,
  output logic [8:0]            trim_vl,
  output logic [47:0]           trim_va,
  output logic [1:0]            trim_cause,

  // Physical segments out, two slots (east)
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

  // Page walker (north)
  output logic                  ptw_req_valid,
  input  logic                  ptw_req_ready,
  output logic [35:0]           ptw_req_vpn,
  output logic [15:0]           ptw_req_asid,
  input  logic                  ptw_resp_valid,
  input  logic [35:0]           ptw_resp_vpn,
  input  logic [15:0]           ptw_resp_asid,
  input  logic [39:0]           ptw_resp_ppn,
  input  logic                  ptw_resp_r,
  input  logic                  ptw_resp_w,
  input  logic                  ptw_resp_x,
  input  logic                  ptw_resp_u,
  input  logic                  ptw_resp_g,
  input  logic                  ptw_resp_device,
  input  logic                  ptw_resp_fault,
  input  logic                  ptw_idle,

  // AXI4-Lite slave (south)
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [11:0]           axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [11:0]           axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp
);


  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  logic rst_now;
  logic rst;
  logic axi_rst_now;
  logic axi_rst;
  logic core_rst_first_axi;
  logic core_rst_axi;

  // The core registers reset at the fourth clk edge after rst_n falls, by
  // which time the AXI copy below has closed the AXI readies.
  vtu_reset_sync #(
    .DELAY     (4)
  ) u_rst_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_now   (rst_now),
    .rst_first (),
    .rst       (rst)
  );

  vtu_reset_sync u_rst_axi (
    .clk       (axi_clk),
    .rst_n     (axi_rst_n),
    .rst_now   (axi_rst_now),
    .rst_first (),
    .rst       (axi_rst)
  );

  // Copy of the core reset in the AXI domain, so that the AXI ports see a
  // core reset through axi_clk registers alone
  vtu_reset_sync u_rst_core_axi (
    .clk       (axi_clk),
    .rst_n     (rst_n),
    .rst_now   (),
    .rst_first (core_rst_first_axi),
    .rst       (core_rst_axi)
  );

  assign scan_out = '0;

  // -------------------------------------------------------------------------
  // Configuration
  // -------------------------------------------------------------------------

  logic              csr_req;
  logic              csr_write;
  logic [9:0]        csr_addr;
  logic [31:0]       csr_wdata;
  logic [3:0]        csr_wstrb;
  logic              csr_ack;
  logic [31:0]       csr_rdata;
  logic              csr_error;
  logic [7:0]        ctrl_reserved;
  logic [16*32-1:0]  range_base;
  logic [16*32-1:0]  range_limit;
  logic [16*36-1:0]  range_offset;
  logic [15:0]       range_valid;
  logic [15:0]       range_r;
  logic [15:0]       range_w;
  logic [15:0]       range_x;
  logic [15:0]       range_u;
  logic [15:0]       range_device;
  logic              flush_all;
  logic              flush_asid_start;
  logic [15:0]       flush_asid;
  logic              flush_busy;
  logic              status_busy_q;
  logic              status_walk_pending;
  logic              status_walker_wait;

  vtu_axi_slave u_axi_slave (
    .axi_clk     (axi_clk),
    .rst_now     (axi_rst_now),
    .rst         (axi_rst),
    .core_first  (core_rst_first_axi),
    .core_rst    (core_rst_axi),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .csr_error   (csr_error)
  );

  vtu_csr u_csr (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .csr_req             (csr_req),
    .csr_write           (csr_write),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .csr_wstrb           (csr_wstrb),
    .csr_ack             (csr_ack),
    .csr_rdata           (csr_rdata),
    .csr_error           (csr_error),
    .ctrl_reserved       (ctrl_reserved),
    .range_base          (range_base),
    .range_limit         (range_limit),
    .range_offset        (range_offset),
    .range_valid         (range_valid),
    .range_r             (range_r),
    .range_w             (range_w),
    .range_x             (range_x),
    .range_u             (range_u),
    .range_device        (range_device),
    .flush_all           (flush_all),
    .flush_asid_start    (flush_asid_start),
    .flush_asid          (flush_asid),
    .flush_busy          (flush_busy),
    .status_busy         (status_busy_q),
    .status_walk_pending (status_walk_pending),
    .status_walker_wait  (status_walker_wait)
  );

  // -------------------------------------------------------------------------
  // Descriptor queue
  // -------------------------------------------------------------------------

  vtu_front_pkg::queue_word_t rd_word;
  logic                       rd_valid;
  logic                       rd_take;
  logic                       queue_busy;

  vtu_queue u_queue (
    .clk          (clk),
    .rst          (rst),
    .rst_now      (rst_now),
    .scan_en      (scan_en),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_tag     (desc_tag),
    .desc_store   (desc_store),
    .desc_strided (desc_strided),
    .desc_base_va (desc_base_va),
    .desc_stride  (desc_stride),
    .desc_vl      (desc_vl),
    .desc_vstart  (desc_vstart),
    .desc_eew     (desc_eew),
    .desc_nf      (desc_nf),
    .desc_fof     (desc_fof),
    .desc_asid    (desc_asid),
    .desc_user    (desc_user),
    .desc_mxr     (desc_mxr),
    .desc_sum     (desc_sum),
    .rd_take      (rd_take),
    .rd_valid     (rd_valid),
    .rd_word      (rd_word),
    .busy         (queue_busy)
  );

  // -------------------------------------------------------------------------
  // Sequencer and lanes
  // -------------------------------------------------------------------------

  logic                          en_rng;
  logic                          en_lane;
  logic                          gclk_lane;
  logic [LANES*48-1:0]           group_base;
  logic [LANES*48-1:0]           lane_offset;
  logic [5:0]                    lane_size_m1;
  logic                          ln_valid;
  logic                          ln_unit;
  logic                          ln_empty;
  logic                          ln_first;
  logic                          ln_last;
  logic [7:0]                    ln_gfirst;
  logic [LANES-1:0]              ln_mask;
  vtu_front_pkg::op_info_t       ln_op;
  logic [7:0]                    ln_last_elem;
  logic [35:0]                   ln_vpn;
  logic [2:0][13:0]              ln_uq;
  logic [1:0][5:0]               ln_ur;
  logic                          ln_upage0_last;
  logic                          ln_upage1_valid;
  logic                          ln_upage1_last;
  logic [LANES*48-1:0]           ln_va;
  logic [LANES*36-1:0]           ln_end_page;
  logic                          seq_busy;

  vtu_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rd_valid        (rd_valid),
    .rd_word         (rd_word),
    .rd_take         (rd_take),
    .en_lane         (en_lane),
    .gclk_lane       (gclk_lane),
    .group_base      (group_base),
    .lane_offset     (lane_offset),
    .lane_size_m1    (lane_size_m1),
    .ln_valid        (ln_valid),
    .ln_unit         (ln_unit),
    .ln_empty        (ln_empty),
    .ln_first        (ln_first),
    .ln_last         (ln_last),
    .ln_gfirst       (ln_gfirst),
    .ln_mask         (ln_mask),
    .ln_op           (ln_op),
    .ln_last_elem    (ln_last_elem),
    .ln_vpn          (ln_vpn),
    .ln_uq           (ln_uq),
    .ln_ur           (ln_ur),
    .ln_upage0_last  (ln_upage0_last),
    .ln_upage1_valid (ln_upage1_valid),
    .ln_upage1_last  (ln_upage1_last),
    .busy            (seq_busy)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    vtu_lane u_lane (
      .clk        (gclk_lane),
      .group_base (group_base[48*k +: 48]),
      .offset     (lane_offset[48*k +: 48]),
      .size_m1    (lane_size_m1),
      .va         (ln_va[48*k +: 48]),
      .end_page   (ln_end_page[36*k +: 36])
    );
  end

  // -------------------------------------------------------------------------
  // Page detector and range TLB
  // -------------------------------------------------------------------------

  logic                             gclk_sub;
  logic                             gclk_rng;
  logic [1:0]                       lookup;
  logic [2*36-1:0]                  lookup_vpn;
  logic                             rng_valid;
  vtu_front_pkg::op_info_t          rng_op;
  vtu_front_pkg::packet_t           rng_pkt;
  vtu_front_pkg::cut_t [1:0]        rng_cut;
  logic [1:0]                       rng_looked_up;
  logic [1:0]                       rng_hit;
  logic [2*36-1:0]                  rng_vpn;
  vtu_front_pkg::xlate_t [1:0]      rng_xlate;
  logic                             det_busy;

  vtu_page_detector #(
    .LANES (LANES)
  ) u_page_detector (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .en_rng          (en_rng),
    .en_lane         (en_lane),
    .gclk_sub        (gclk_sub),
    .gclk_rng        (gclk_rng),
    .ln_valid        (ln_valid),
    .ln_unit         (ln_unit),
    .ln_empty        (ln_empty),
    .ln_first        (ln_first),
    .ln_last         (ln_last),
    .ln_gfirst       (ln_gfirst),
    .ln_mask         (ln_mask),
    .ln_op           (ln_op),
    .ln_last_elem    (ln_last_elem),
    .ln_vpn          (ln_vpn),
    .ln_uq           (ln_uq),
    .ln_ur           (ln_ur),
    .ln_upage0_last  (ln_upage0_last),
    .ln_upage1_valid (ln_upage1_valid),
    .ln_upage1_last  (ln_upage1_last),
    .ln_va           (ln_va),
    .ln_end_page     (ln_end_page),
    .lookup          (lookup),
    .lookup_vpn      (lookup_vpn),
    .rng_valid       (rng_valid),
    .rng_op          (rng_op),
    .rng_pkt         (rng_pkt),
    .rng_cut         (rng_cut),
    .busy            (det_busy)
  );

  vtu_range_tlb u_range_tlb (
    .gclk_sub     (gclk_sub),
    .gclk_rng     (gclk_rng),
    .rst          (rst),
    .lookup       (lookup),
    .lookup_vpn   (lookup_vpn),
    .range_base   (range_base),
    .range_limit  (range_limit),
    .range_offset (range_offset),
    .range_valid  (range_valid),
    .range_r      (range_r),
    .range_w      (range_w),
    .range_x      (range_x),
    .range_u      (range_u),
    .range_device (range_device),
    .looked_up    (rng_looked_up),
    .hit          (rng_hit),
    .vpn          (rng_vpn),
    .xlate        (rng_xlate)
  );

  // -------------------------------------------------------------------------
  // Translation paths, page TLB and walker
  // -------------------------------------------------------------------------

  logic [1:0]                  lk_valid;
  logic [2*36-1:0]             lk_vpn;
  logic [2*16-1:0]             lk_asid;
  logic [1:0]                  rs_hit;
  logic [2*40-1:0]             rs_ppn;
  logic [1:0]                  rs_r;
  logic [1:0]                  rs_w;
  logic [1:0]                  rs_x;
  logic [1:0]                  rs_u;
  logic [1:0]                  rs_device;
  logic                        walk_want;
  logic [35:0]                 walk_vpn;
  logic [15:0]                 walk_asid;
  logic                        walk_done;
  vtu_front_pkg::xlate_t       walk_result;
  logic                        fill_valid;
  logic [35:0]                 fill_vpn;
  logic [15:0]                 fill_asid;
  logic                        fill_g;
  logic [39:0]                 fill_ppn;
  logic                        fill_r;
  logic                        fill_w;
  logic                        fill_x;
  logic                        fill_u;
  logic                        fill_device;
  logic                        xlate_busy;

  logic                        pk_valid;
  logic                        pk_stall;
  logic [7:0]                  pk_tag;
  logic                        pk_store;
  logic                        pk_user;
  logic                        pk_mxr;
  logic                        pk_sum;
  logic                        pk_fof;
  logic                        pk_overlap;
  logic [7:0]                  pk_vstart;
  logic [5:0]                  pk_size_m1;
  logic [12:0]                 pk_step;
  logic                        pk_op_first;
  logic                        pk_op_end;
  logic                        pk_op_empty;
  logic [2:0]                  pc_valid;
  logic [5:0]                  pc_page;
  logic [23:0]                 pc_first;
  logic [23:0]                 pc_last;
  logic [17:0]                 pc_head;
  logic [17:0]                 pc_tail;
  logic [143:0]                pc_va;
  logic [1:0]                  tr_valid;
  logic [79:0]                 tr_ppn;
  logic [1:0]                  tr_r;
  logic [1:0]                  tr_w;
  logic [1:0]                  tr_x;
  logic [1:0]                  tr_u;
  logic [1:0]                  tr_device;
  logic [1:0]                  tr_fault;
  logic [1:0]                  hd_valid;
  logic [3:0]                  hd_page;

  vtu_xlate_path u_xlate_path (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .rng_valid        (rng_valid),
    .rng_op           (rng_op),
    .rng_pkt          (rng_pkt),
    .rng_cut          (rng_cut),
    .rng_looked_up    (rng_looked_up),
    .rng_hit          (rng_hit),
    .rng_vpn          (rng_vpn),
    .rng_xlate        (rng_xlate),
    .en_rng           (en_rng),
    .lk_valid         (lk_valid),
    .lk_vpn           (lk_vpn),
    .lk_asid          (lk_asid),
    .rs_hit           (rs_hit),
    .rs_ppn           (rs_ppn),
    .rs_r             (rs_r),
    .rs_w             (rs_w),
    .rs_x             (rs_x),
    .rs_u             (rs_u),
    .rs_device        (rs_device),
    .flush_busy       (flush_busy),
    .flush_asid_start (flush_asid_start),
    .walk_want        (walk_want),
    .walk_vpn         (walk_vpn),
    .walk_asid        (walk_asid),
    .walk_done        (walk_done),
    .walk_result      (walk_result),
    .fill_valid       (fill_valid),
    .pk_valid         (pk_valid),
    .pk_stall         (pk_stall),
    .pk_tag           (pk_tag),
    .pk_store         (pk_store),
    .pk_user          (pk_user),
    .pk_mxr           (pk_mxr),
    .pk_sum           (pk_sum),
    .pk_fof           (pk_fof),
    .pk_overlap       (pk_overlap),
    .pk_vstart        (pk_vstart),
    .pk_size_m1       (pk_size_m1),
    .pk_step          (pk_step),
    .pk_op_first      (pk_op_first),
    .pk_op_end        (pk_op_end),
    .pk_op_empty      (pk_op_empty),
    .pc_valid         (pc_valid),
    .pc_page          (pc_page),
    .pc_first         (pc_first),
    .pc_last          (pc_last),
    .pc_head          (pc_head),
    .pc_tail          (pc_tail),
    .pc_va            (pc_va),
    .tr_valid         (tr_valid),
    .tr_ppn           (tr_ppn),
    .tr_r             (tr_r),
    .tr_w             (tr_w),
    .tr_x             (tr_x),
    .tr_u             (tr_u),
    .tr_device        (tr_device),
    .tr_fault         (tr_fault),
    .hd_valid         (hd_valid),
    .hd_page          (hd_page),
    .busy             (xlate_busy)
  );

  vtu_page_tlb u_page_tlb (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .lk_valid         (lk_valid),
    .lk_vpn           (lk_vpn),
    .lk_asid          (lk_asid),
    .rs_hit           (rs_hit),
    .rs_ppn           (rs_ppn),
    .rs_r             (rs_r),
    .rs_w             (rs_w),
    .rs_x             (rs_x),
    .rs_u             (rs_u),
    .rs_device        (rs_device),
    .fill_valid       (fill_valid),
    .fill_vpn         (fill_vpn),
    .fill_asid        (fill_asid),
    .fill_g           (fill_g),
    .fill_ppn         (fill_ppn),
    .fill_r           (fill_r),
    .fill_w           (fill_w),
    .fill_x           (fill_x),
    .fill_u           (fill_u),
    .fill_device      (fill_device),
    .flush_all        (flush_all),
    .flush_asid_start (flush_asid_start),
    .flush_asid       (flush_asid),
    .flush_busy       (flush_busy)
  );

  vtu_walker_if u_walker_if (
    .clk                 (clk),
    .rst                 (rst),
    .rst_now             (rst_now),
    .walk_want           (walk_want),
    .walk_vpn            (walk_vpn),
    .walk_asid           (walk_asid),
    .walk_done           (walk_done),
    .walk_result         (walk_result),
    .flush_all           (flush_all),
    .flush_asid_start    (flush_asid_start),
    .flush_busy          (flush_busy),
    .fill_valid          (fill_valid),
    .fill_vpn            (fill_vpn),
    .fill_asid           (fill_asid),
    .fill_g              (fill_g),
    .fill_ppn            (fill_ppn),
    .fill_r              (fill_r),
    .fill_w              (fill_w),
    .fill_x              (fill_x),
    .fill_u              (fill_u),
    .fill_device         (fill_device),
    .ptw_req_valid       (ptw_req_valid),
    .ptw_req_ready       (ptw_req_ready),
    .ptw_req_vpn         (ptw_req_vpn),
    .ptw_req_asid        (ptw_req_asid),
    .ptw_resp_valid      (ptw_resp_valid),
    .ptw_resp_vpn        (ptw_resp_vpn),
    .ptw_resp_asid       (ptw_resp_asid),
    .ptw_resp_ppn        (ptw_resp_ppn),
    .ptw_resp_r          (ptw_resp_r),
    .ptw_resp_w          (ptw_resp_w),
    .ptw_resp_x          (ptw_resp_x),
    .ptw_resp_u          (ptw_resp_u),
    .ptw_resp_g          (ptw_resp_g),
    .ptw_resp_device     (ptw_resp_device),
    .ptw_resp_fault      (ptw_resp_fault),
    .ptw_idle            (ptw_idle),
    .status_walk_pending (status_walk_pending),
    .status_walker_wait  (status_walker_wait)
  );

  // -------------------------------------------------------------------------
  // Segment former
  // -------------------------------------------------------------------------

  logic seg_idle;

  vtu_seg_former #(
    .LANES (LANES)
  ) u_seg_former (
    .clk            (clk),
    .rst            (rst),
    .rst_now        (rst_now),
    .scan_en        (scan_en),
    .pk_valid       (pk_valid),
    .pk_stall       (pk_stall),
    .pk_tag         (pk_tag),
    .pk_store       (pk_store),
    .pk_user        (pk_user),
    .pk_mxr         (pk_mxr),
    .pk_sum         (pk_sum),
    .pk_fof         (pk_fof),
    .pk_overlap     (pk_overlap),
    .pk_vstart      (pk_vstart),
    .pk_size_m1     (pk_size_m1),
    .pk_step        (pk_step),
    .pk_op_first    (pk_op_first),
    .pk_op_end      (pk_op_end),
    .pk_op_empty    (pk_op_empty),
    .pc_valid       (pc_valid),
    .pc_page        (pc_page),
    .pc_first       (pc_first),
    .pc_last        (pc_last),
    .pc_head        (pc_head),
    .pc_tail        (pc_tail),
    .pc_va          (pc_va),
    .tr_valid       (tr_valid),
    .tr_ppn         (tr_ppn),
    .tr_r           (tr_r),
    .tr_w           (tr_w),
    .tr_x           (tr_x),
    .tr_u           (tr_u),
    .tr_device      (tr_device),
    .tr_fault       (tr_fault),
    .hd_valid       (hd_valid),
    .hd_page        (hd_page),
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
    .trim_valid     (trim_valid),
    .trim_ready     (trim_ready),
    .trim_tag       (trim_tag),
    .trim_exception (trim_exception),
    .trim_vl        (trim_vl),
    .trim_va        (trim_va),
    .trim_cause     (trim_cause),
    .idle           (seg_idle)
  );

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      status_busy_q <= 1'b0;
    end else begin
      status_busy_q <= queue_busy | seq_busy | det_busy | xlate_busy | ~seg_idle;
    end
  end

endmodule
