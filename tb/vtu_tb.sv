// ---------------------------------------------------------------------------
// vtu_tb.sv    Self-checking top-level testbench of vtu
// ---------------------------------------------------------------------------

module vtu_tb;

  import vtu_tb_pkg::*;
  import vtu_ref_op_pkg::*;
  import vtu_ref_model_pkg::*;

  localparam int LANES = 11;

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------

  logic    clk;
  logic    axi_clk;
  logic    rst_n;
  logic    axi_rst_n;
  real     period_ns;
  int      period_ps;
  int      high_ps;
  int      low_ps;
  bit      reset_at_edge;
  realtime rst_fall_time;
  int      axi_edges_in_reset;
  realtime release_time;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    low_ps    = period_ps - high_ps;
    clk                = 0;
    axi_clk            = 0;
    reset_at_edge      = 0;
    rst_fall_time      = 0;
    axi_edges_in_reset = 0;
    release_time       = 0;
    forever begin
      #(low_ps * 1ps);
      // A reset that falls at the edge itself: the clocks rise in the same
      // time step, so a handshake at this edge may still complete
      if (reset_at_edge) begin
        reset_at_edge = 0;
        rst_n         = 0;
        rst_fall_time = $realtime;
        clk          <= 1;
        axi_clk      <= !axi_clk;
      end else begin
        clk     = 1;
        axi_clk = !axi_clk;
      end
      #(high_ps * 1ps);
      clk     = 0;
    end
  end

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------

  logic [16:0]          scan_out;

  logic                 desc_valid;
  logic                 desc_ready;
  desc_t                desc_cur;

  logic                 trim_valid;
  logic                 trim_ready;
  logic [7:0]           trim_tag;
  logic                 trim_exception;
  logic [8:0]           trim_vl;
  logic [47:0]          trim_va;
  logic [1:0]           trim_cause;

  logic [1:0]           seg_valid;
  logic                 seg_ready;
  logic [2*8-1:0]       seg_tag;
  logic [2*52-1:0]      seg_pa;
  logic [2*8-1:0]       seg_first_elem;
  logic [2*8-1:0]       seg_last_elem;
  logic [2*LANES-1:0]   seg_lanes;
  logic [2*6-1:0]       seg_head;
  logic [2*6-1:0]       seg_tail;
  logic [1:0]           seg_last;
  logic [1:0]           seg_device;

  logic                 ptw_req_valid;
  logic                 ptw_req_ready;
  logic [35:0]          ptw_req_vpn;
  logic [15:0]          ptw_req_asid;
  logic                 ptw_resp_valid;
  logic [35:0]          ptw_resp_vpn;
  logic [15:0]          ptw_resp_asid;
  logic [39:0]          ptw_resp_ppn;
  logic                 ptw_resp_r;
  logic                 ptw_resp_w;
  logic                 ptw_resp_x;
  logic                 ptw_resp_u;
  logic                 ptw_resp_g;
  logic                 ptw_resp_device;
  logic                 ptw_resp_fault;
  logic                 ptw_idle;

  logic                 axi_awvalid;
  logic                 axi_awready;
  logic [11:0]          axi_awaddr;
  logic                 axi_wvalid;
  logic                 axi_wready;
  logic [31:0]          axi_wdata;
  logic [3:0]           axi_wstrb;
  logic                 axi_bvalid;
  logic                 axi_bready;
  logic [1:0]           axi_bresp;
  logic                 axi_arvalid;
  logic                 axi_arready;
  logic [11:0]          axi_araddr;
  logic                 axi_rvalid;
  logic                 axi_rready;
  logic [31:0]          axi_rdata;
  logic [1:0]           axi_rresp;

  vtu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .scan_en         (1'b0),
    .scan_in         (17'd0),
    .scan_out        (scan_out),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_tag        (desc_cur.tag),
    .desc_store      (desc_cur.store),
    .desc_strided    (desc_cur.strided),
    .desc_base_va    (desc_cur.base_va),
    .desc_stride     (desc_cur.stride),
    .desc_vl         (9'(desc_cur.vl)),
    .desc_vstart     (8'(desc_cur.vstart)),
    .desc_eew        (desc_cur.eew),
    .desc_nf         (desc_cur.nf),
    .desc_fof        (desc_cur.fof),
    .desc_asid       (desc_cur.asid),
    .desc_user       (desc_cur.user),
    .desc_mxr        (desc_cur.mxr),
    .desc_sum        (desc_cur.sum),
    .trim_valid      (trim_valid),
    .trim_ready      (trim_ready),
    .trim_tag        (trim_tag),
    .trim_exception  (trim_exception),
    .trim_vl         (trim_vl),
    .trim_va         (trim_va),
    .trim_cause      (trim_cause),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_tag         (seg_tag),
    .seg_pa          (seg_pa),
    .seg_first_elem  (seg_first_elem),
    .seg_last_elem   (seg_last_elem),
    .seg_lanes       (seg_lanes),
    .seg_head        (seg_head),
    .seg_tail        (seg_tail),
    .seg_last        (seg_last),
    .seg_device      (seg_device),
    .ptw_req_valid   (ptw_req_valid),
    .ptw_req_ready   (ptw_req_ready),
    .ptw_req_vpn     (ptw_req_vpn),
    .ptw_req_asid    (ptw_req_asid),
    .ptw_resp_valid  (ptw_resp_valid),
    .ptw_resp_vpn    (ptw_resp_vpn),
    .ptw_resp_asid   (ptw_resp_asid),
    .ptw_resp_ppn    (ptw_resp_ppn),
    .ptw_resp_r      (ptw_resp_r),
    .ptw_resp_w      (ptw_resp_w),
    .ptw_resp_x      (ptw_resp_x),
    .ptw_resp_u      (ptw_resp_u),
    .ptw_resp_g      (ptw_resp_g),
    .ptw_resp_device (ptw_resp_device),
    .ptw_resp_fault  (ptw_resp_fault),
    .ptw_idle        (ptw_idle),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp)
  );

  // -------------------------------------------------------------------------
  // Bench models
  // -------------------------------------------------------------------------

  vtu_walker_model u_walker (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (ptw_req_valid),
    .req_ready   (ptw_req_ready),
    .req_vpn     (ptw_req_vpn),
    .req_asid    (ptw_req_asid),
    .resp_valid  (ptw_resp_valid),
    .resp_vpn    (ptw_resp_vpn),
    .resp_asid   (ptw_resp_asid),
    .resp_ppn    (ptw_resp_ppn),
    .resp_r      (ptw_resp_r),
    .resp_w      (ptw_resp_w),
    .resp_x      (ptw_resp_x),
    .resp_u      (ptw_resp_u),
    .resp_g      (ptw_resp_g),
    .resp_device (ptw_resp_device),
    .resp_fault  (ptw_resp_fault),
    .idle        (ptw_idle)
  );

  vtu_axi_master u_axi (
    .clk       (clk),
    .axi_clk   (axi_clk),
    .axi_rst_n (axi_rst_n),
    .awvalid   (axi_awvalid),
    .awready   (axi_awready),
    .awaddr    (axi_awaddr),
    .wvalid    (axi_wvalid),
    .wready    (axi_wready),
    .wdata     (axi_wdata),
    .wstrb     (axi_wstrb),
    .bvalid    (axi_bvalid),
    .bready    (axi_bready),
    .bresp     (axi_bresp),
    .arvalid   (axi_arvalid),
    .arready   (axi_arready),
    .araddr    (axi_araddr),
    .rvalid    (axi_rvalid),
    .rready    (axi_rready),
    .rdata     (axi_rdata),
    .rresp     (axi_rresp)
  );

  vtu_ready_source u_seg_ready (
    .clk   (clk),
    .ready (seg_ready)
  );

  vtu_ready_source u_trim_ready (
    .clk   (clk),
    .ready (trim_ready)
  );

  // -------------------------------------------------------------------------
  // Bench state
  // -------------------------------------------------------------------------

  vtu_ref_model model;
  vtu_stimulus  stim;
  string        test_name;
  int           seed;
  int           edge_count;
  int           max_edges;
  bit           reset_seen;
  bit           finished;

  // Descriptor driver
  desc_t        send_queue[$];
  bit [7:0]     next_tag;
  int           desc_gap_percent;
  bit           desc_taken;
  bit           desc_hold;
  int           last_accept_edge;
  vtu_ref_op    last_accepted;
  vtu_ref_op    accepted_op[bit [7:0]];

  // Monitor
  bit [1:0]     seg_held;
  bit [169:0]   seg_held_data [2];
  bit           trim_held;
  bit [67:0]    trim_held_data;
  bit           ptw_held;
  bit [51:0]    ptw_held_data;
  logic [1:0]   seg_valid_before;
  logic         trim_valid_before;
  logic         ptw_valid_before;
  bit           ready_checks;
  logic         desc_ready_before;
  int           last_progress_edge;
  int           first_ready_edge;
  bit           log_segments;
  bit           trace;
  bit [7:0]     log_tag[$];
  int           log_edge[$];
  int           log_first[$];
  bit [51:0]    log_pa[$];
  int           log_last[$];
  int           log_head[$];
  int           log_tail[$];

  initial begin
    model              = new(LANES);
    stim               = new();
    u_walker.model     = model;
    u_axi.model        = model;
    test_name          = "workload";
    seed               = 1;
    edge_count         = 0;
    max_edges          = 150000;
    reset_seen         = 0;
    finished           = 0;
    next_tag           = 0;
    desc_gap_percent   = 0;
    desc_taken         = 0;
    desc_hold          = 0;
    last_accept_edge   = -1;
    last_accepted      = null;
    seg_held           = 0;
    seg_held_data[0]   = 0;
    seg_held_data[1]   = 0;
    trim_held          = 0;
    trim_held_data     = 0;
    ptw_held           = 0;
    ptw_held_data      = 0;
    seg_valid_before   = 0;
    trim_valid_before  = 0;
    ptw_valid_before   = 0;
    ready_checks       = 0;
    desc_ready_before  = 0;
    last_progress_edge = 0;
    first_ready_edge   = -1;
    log_segments       = 0;
    trace              = $test$plusargs("trace");
    desc_valid         = 0;
    desc_cur           = '{default: 0};
    rst_n              = 0;
    axi_rst_n          = 0;
  end

  // -------------------------------------------------------------------------
  // Monitor and scoreboard feed
  // -------------------------------------------------------------------------

  function automatic seg_t seg_slot(int s);
    seg_t g;
    g.tag        = seg_tag[8*s +: 8];
    g.pa         = seg_pa[52*s +: 52];
    g.first_elem = int'(seg_first_elem[8*s +: 8]);
    g.last_elem  = int'(seg_last_elem[8*s +: 8]);
    g.lanes      = 32'(seg_lanes[LANES*s +: LANES]);
    g.head       = int'(seg_head[6*s +: 6]);
    g.tail       = int'(seg_tail[6*s +: 6]);
    g.last       = seg_last[s];
    g.device     = seg_device[s];
    return g;
  endfunction

  function automatic bit [169:0] seg_bits(int s);
    return {seg_tag[8*s +: 8], seg_pa[52*s +: 52], seg_first_elem[8*s +: 8], seg_last_elem[8*s +: 8],
            64'(seg_lanes[LANES*s +: LANES]), seg_head[6*s +: 6], seg_tail[6*s +: 6],
            seg_last[s], seg_device[s], 16'h0};
  endfunction

  always @(posedge clk) begin : monitor
    bit desc_xfer;
    bit seg_xfer;
    bit trim_xfer;
    bit ptw_xfer;

    edge_count++;
    desc_xfer = desc_valid === 1'b1 && desc_ready === 1'b1;
    seg_xfer  = seg_valid !== 2'b00 && seg_ready === 1'b1;
    trim_xfer = trim_valid === 1'b1 && trim_ready === 1'b1;
    ptw_xfer  = ptw_req_valid === 1'b1 && ptw_req_ready === 1'b1;

    if (rst_n !== 1'b1) begin
      if (reset_seen && (desc_xfer || seg_xfer || trim_xfer || ptw_xfer))
        model.error($sformatf("transfer at an edge while rst_n is asserted (desc %0d seg %0d trim %0d ptw %0d)",
                              desc_xfer, seg_xfer, trim_xfer, ptw_xfer));
      if (reset_seen && axi_edges_in_reset >= 2
          && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
        model.error($sformatf("AXI ready up at a clk edge after the second axi_clk edge of a core reset: aw %b w %b ar %b",
                              axi_awready, axi_wready, axi_arready));
      if (axi_clk === 1'b1 && $realtime > rst_fall_time)
        axi_edges_in_reset++;
      reset_seen        = 1;
      seg_held          = 0;
      trim_held         = 0;
      ptw_held          = 0;
      desc_ready_before = 0;
    end else if (reset_seen) begin
      axi_edges_in_reset = 0;

      // Unknown control outputs
      if ($isunknown({desc_ready, seg_valid, trim_valid, ptw_req_valid}))
        model.error($sformatf("unknown control output: desc_ready %b seg_valid %b trim_valid %b ptw_req_valid %b",
                              desc_ready, seg_valid, trim_valid, ptw_req_valid));
      for (int s = 0; s < 2; s++)
        if (seg_valid[s] === 1'b1 && $isunknown(seg_bits(s)))
          model.error($sformatf("segment slot %0d valid with unknown fields", s));
      if (trim_valid === 1'b1 && $isunknown({trim_tag, trim_exception, trim_vl, trim_va, trim_cause}))
        model.error("trim report valid with unknown fields");
      if (ptw_req_valid === 1'b1 && $isunknown({ptw_req_vpn, ptw_req_asid}))
        model.error("walk request valid with unknown fields");

      // Valid must not follow ready within a cycle
      if (ready_checks) begin
        if (seg_valid !== seg_valid_before)
          model.error("seg_valid changed between edges after seg_ready changed");
        if (trim_valid !== trim_valid_before)
          model.error("trim_valid changed between edges after trim_ready changed");
        if (ptw_req_valid !== ptw_valid_before)
          model.error("ptw_req_valid changed between edges after ptw_req_ready changed");
      end

      // Valid outputs held until taken
      for (int s = 0; s < 2; s++)
        if (seg_held[s] && (seg_valid[s] !== 1'b1 || seg_bits(s) !== seg_held_data[s]))
          model.error($sformatf("segment slot %0d dropped or changed before it was taken", s));
      if (trim_held && (trim_valid !== 1'b1 || {trim_tag, trim_exception, trim_vl, trim_va, trim_cause} !== trim_held_data))
        model.error("trim report dropped or changed before it was taken");
      if (ptw_held && (ptw_req_valid !== 1'b1 || {ptw_req_vpn, ptw_req_asid} !== ptw_held_data))
        model.error("walk request dropped or changed before it was taken");
      if (seg_valid === 2'b10)
        model.error("segment slot 1 valid without slot 0");

      // The queue fills only by an accept, so desc_ready may fall at the
      // edge of one or the edge after it, and at no other edge
      if (desc_ready_before === 1'b1 && desc_ready === 1'b0 && edge_count - last_accept_edge > 2)
        model.error($sformatf("desc_ready fell %0d edges after the last descriptor was accepted",
                              edge_count - 1 - last_accept_edge));
      desc_ready_before = desc_ready;

      // Descriptor accepted
      if (desc_valid === 1'b1 && desc_ready === 1'b1 && first_ready_edge < 0)
        first_ready_edge = edge_count;
      if (trace) begin
        if (desc_xfer)
          $display("%0d accept %s", edge_count, desc_text(desc_cur));
        if (trim_xfer)
          $display("%0d report tag %0d exception %0d vl %0d va %h cause %0d",
                   edge_count, trim_tag, trim_exception, trim_vl, trim_va, trim_cause);
        for (int s = 0; s < 2; s++)
          if (seg_xfer && seg_valid[s] === 1'b1)
            $display("%0d segment %0d tag %0d pa %h elements %0d..%0d lanes %b head %0d tail %0d last %0d device %0d",
                     edge_count, s, seg_tag[8*s +: 8], seg_pa[52*s +: 52], seg_first_elem[8*s +: 8],
                     seg_last_elem[8*s +: 8], seg_lanes[LANES*s +: LANES], seg_head[6*s +: 6],
                     seg_tail[6*s +: 6], seg_last[s], seg_device[s]);
        if (ptw_xfer)
          $display("%0d walk vpn %h asid %0d", edge_count, ptw_req_vpn, ptw_req_asid);
        if (ptw_resp_valid === 1'b1)
          $display("%0d walk response vpn %h asid %0d ppn %h fault %0d", edge_count, ptw_resp_vpn,
                   ptw_resp_asid, ptw_resp_ppn, ptw_resp_fault);
      end

      if (desc_xfer) begin
        last_accepted    = model.accept(desc_cur, edge_count);
        accepted_op[desc_cur.tag] = last_accepted;
        last_accept_edge = edge_count;
        desc_taken       = 1;
      end

      // Report before segments: it may go at the same edge as the last one
      if (trim_xfer) begin
        trim_t t;
        t.tag       = trim_tag;
        t.exception = trim_exception;
        t.vl        = int'(trim_vl);
        t.va        = trim_va;
        t.cause     = int'(trim_cause);
        model.check_trim(t, edge_count);
        last_progress_edge = edge_count;
      end

      if (seg_xfer) begin
        for (int s = 0; s < 2; s++)
          if (seg_valid[s] === 1'b1) begin
            if (log_segments) begin
              log_tag.push_back(seg_tag[8*s +: 8]);
              log_edge.push_back(edge_count);
              log_first.push_back(int'(seg_first_elem[8*s +: 8]));
              log_pa.push_back(seg_pa[52*s +: 52]);
              log_last.push_back(int'(seg_last_elem[8*s +: 8]));
              log_head.push_back(int'(seg_head[6*s +: 6]));
              log_tail.push_back(int'(seg_tail[6*s +: 6]));
            end
            model.check_segment(seg_slot(s), s, edge_count);
          end
        last_progress_edge = edge_count;
      end
      if (seg_ready !== 1'b1)
        model.seg_stalls++;

      for (int s = 0; s < 2; s++) begin
        seg_held[s]      = seg_valid[s] === 1'b1 && !seg_xfer;
        seg_held_data[s] = seg_bits(s);
      end
      trim_held      = trim_valid === 1'b1 && !trim_xfer;
      trim_held_data = {trim_tag, trim_exception, trim_vl, trim_va, trim_cause};
      ptw_held       = ptw_req_valid === 1'b1 && !ptw_xfer;
      ptw_held_data  = {ptw_req_vpn, ptw_req_asid};
    end

    if (model.pending.size() == 0)
      last_progress_edge = edge_count;
    if (!finished && model.error_count >= model.error_limit) begin
      $display("Too many errors, stopping");
      abort_run();
    end
    if (!finished && edge_count > max_edges) begin
      model.error($sformatf("watchdog: %0d clock edges", max_edges));
      abort_run();
    end
    if (!finished && edge_count - last_progress_edge > 20000) begin
      model.error($sformatf("watchdog: no output for 20000 cycles with %0d operations outstanding",
                            model.pending.size()));
      abort_run();
    end
  end

  // -------------------------------------------------------------------------
  // Descriptor driver, after the falling edge
  // -------------------------------------------------------------------------

  always @(negedge clk) begin : driver
    seg_valid_before  = seg_valid;
    trim_valid_before = trim_valid;
    ptw_valid_before  = ptw_req_valid;
    ready_checks      = rst_n === 1'b1 && reset_seen;

    if (desc_taken) begin
      desc_taken = 0;
      desc_valid = 0;
    end
    if (!desc_valid && !desc_hold && send_queue.size() > 0 && int'($urandom_range(99)) >= desc_gap_percent) begin
      desc_cur   = send_queue.pop_front();
      desc_valid = 1;
    end
  end

  // -------------------------------------------------------------------------
  // Helpers
  // -------------------------------------------------------------------------

  // String literals in a ?: are padded to one width, so choose between strings
  function automatic string pick(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic at_negedge();
    @(negedge clk);
  endtask

  task automatic send(desc_t d);
    d.tag = next_tag;
    next_tag++;
    send_queue.push_back(d);
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0 || desc_valid)
      @(posedge clk);
  endtask

  // Wait until every operation has finished
  task automatic wait_done(int limit = 40000);
    int start = edge_count;
    wait_sent();
    while (model.pending.size() > 0 && edge_count - start < limit)
      @(posedge clk);
    if (model.pending.size() > 0)
      model.error($sformatf("%0d operations not finished after %0d cycles, first tag %0d",
                            model.pending.size(), limit, model.pending[0].desc.tag));
  endtask

  task automatic drain(int quiet = 4);
    wait_done();
    cycles(quiet);
  endtask

  // Send one operation on an empty pipeline and return it once finished
  task automatic send_isolated(desc_t d, output vtu_ref_op op);
    drain(6);
    send(d);
    wait_sent();
    op = last_accepted;
    wait_done();
  endtask

  // -------------------------------------------------------------------------
  // Register access
  // -------------------------------------------------------------------------

  task automatic reg_write(int addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    bit [1:0] resp;
    bit       ok;
    bit [1:0] expected = vtu_ref_model::address_valid(addr) ? 2'd0 : 2'd2;
    model.write_issued(addr, data, strb);
    u_axi.write(addr, data, strb, resp, ok);
    if (ok) begin
      model.write_done();
      if (resp !== expected)
        model.error($sformatf("write to %h: response %0d, expected %0d", addr, resp, expected));
    end
  endtask

  task automatic reg_read(int addr, output bit [31:0] data, input bit check = 1);
    bit [1:0]  resp;
    bit [1:0]  expected_resp;
    bit [31:0] expected;
    bit        ok;
    expected = model.read_value(addr, expected_resp);
    u_axi.read(addr, data, resp, ok);
    if (!ok)
      return;
    if (resp !== expected_resp)
      model.error($sformatf("read of %h: response %0d, expected %0d", addr, resp, expected_resp));
    if (check && data !== expected)
      model.error($sformatf("read of %h: %h, expected %h", addr, data, expected));
  endtask

  task automatic program_range(int n, bit [31:0] base, bit [31:0] limit, bit [35:0] offset, bit [5:0] attr);
    int        offsets[5] = '{'h10C, 'h100, 'h104, 'h108, 'h10C};
    bit [31:0] words[5]   = '{32'h0, base, limit, offset[31:0], {20'h0, offset[35:32], 2'b00, attr}};
    for (int k = 0; k < 5; k++)
      reg_write(offsets[k] + 16 * n, words[k]);
  endtask

  task automatic read_status(output bit [31:0] status);
    bit [1:0] resp;
    bit       ok;
    u_axi.read('h004, status, resp, ok);
    if (ok && (resp !== 0 || status[31:4] !== 0))
      model.error($sformatf("STATUS read %h response %0d", status, resp));
  endtask

  task automatic flush_all();
    reg_write('h008, 32'h0000_0001);
  endtask

  task automatic flush_asid(int asid);
    reg_write('h008, {16'(asid), 16'h0002});
  endtask

  task automatic wait_flush_idle();
    bit [31:0] status;
    int        polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[1] && polls < 200);
    if (status[1])
      model.error("flush_busy still set after 200 reads");
  endtask

  // -------------------------------------------------------------------------
  // Address map
  // -------------------------------------------------------------------------

  // Page table behind the walker
  function automatic void setup_page_table();
    for (int asid = 1; asid <= 3; asid++) begin
      // Mixed pages, every eighth unmapped
      for (int k = 0; k < 256; k++) begin
        bit [35:0] vpn = 36'h800 + 36'(k);
        bit [39:0] ppn = stim.walk_ppn(vpn, asid);
        case (k % 16)
          5, 13:   ;
          3, 11:   model.set_pte(16'(asid), vpn, stim.make_pte(ppn, 1, 0, 0, 1));
          6, 14:   model.set_pte(16'(asid), vpn, stim.make_pte(ppn, 1, 1, 0, 0));
          7:       model.set_pte(16'(asid), vpn, stim.make_pte(ppn, 1, 1, 0, 1, 0, 1));
          15:      model.set_pte(16'(asid), vpn, stim.make_pte(ppn, 0, 0, 1, 1));
          default: model.set_pte(16'(asid), vpn, stim.make_pte(ppn, 1, 1, 0, 1));
        endcase
      end
      // Clean pages after the workload range, and the entry-write area
      for (int k = 0; k < 256; k++) begin
        bit [35:0] vpn = 36'h2000 + 36'(k);
        model.set_pte(16'(asid), vpn, stim.make_pte(stim.walk_ppn(vpn, asid), 1, 1, 0, 1));
      end
      for (int k = 0; k < 64; k++) begin
        bit [35:0] vpn = 36'h600 + 36'(k);
        model.set_pte(16'(asid), vpn, stim.make_pte(stim.walk_ppn(vpn, asid), 1, 1, 0, 1));
      end
    end
    // Page 0x20 is mapped in ASID 1, read-only in ASID 3 and not at all in ASID 2
    model.set_pte(16'd1, 36'h20, stim.make_pte(stim.walk_ppn(36'h20, 1), 1, 1, 0, 1));
    model.set_pte(16'd3, 36'h20, stim.make_pte(stim.walk_ppn(36'h20, 3), 1, 0, 0, 1));
    // Global pages
    for (int k = 0; k < 64; k++)
      model.set_pte(16'd0, 36'h900 + 36'(k), stim.make_pte(40'h0B_0000_0000 + 40'(k) * 40'd5, 1, 1, 0, 1, 1, k % 8 == 3));
  endfunction

  // Entry 5 lies inside entry 0 and never wins. Entry 7 covers the walker's
  // pages but is left invalid.
  task automatic setup_ranges();
    bit [31:0] base[10]   = '{32'h0010, 32'h0001, 32'h0020, 32'h0030, 32'h0040,
                              32'h0018, 32'hFFFF_FFF0, 32'h0080, 32'h0050, 32'h0100};
    bit [31:0] limit[10]  = '{32'h001F, 32'h0001, 32'h0023, 32'h0030, 32'h0040,
                              32'h0019, 32'hFFFF_FFFF, 32'h008F, 32'h0050, 32'h01FF};
    bit [35:0] offset[10] = '{36'h0_0000_0400, 36'h5_0000_0123, 36'h7_FFFF_0000, 36'h0_0000_1000, 36'h0_0000_2000,
                              36'h0_0000_9999, 36'h0_0000_0010, 36'h0_0000_7777, 36'h0_0000_3000, 36'h0_0000_4000};
    bit [5:0]  attr[10]   = '{RNG_V | RNG_R | RNG_W | RNG_U,
                              RNG_V | RNG_R | RNG_W | RNG_U,
                              RNG_V | RNG_R | RNG_U,
                              RNG_V | RNG_R | RNG_W | RNG_DEV,
                              RNG_V | RNG_X | RNG_U,
                              RNG_V | RNG_R | RNG_W | RNG_U,
                              RNG_V | RNG_R | RNG_W | RNG_U,
                              RNG_R | RNG_W | RNG_U,
                              RNG_V | RNG_R | RNG_W,
                              RNG_V | RNG_R | RNG_W | RNG_U};
    for (int n = 0; n < 10; n++)
      program_range(n, base[n], limit[n], offset[n], attr[n]);
  endtask

  // -------------------------------------------------------------------------
  // Reset
  // -------------------------------------------------------------------------

  task automatic power_on_reset();
    rst_n     = 0;
    axi_rst_n = 0;
    cycles(8);
    at_negedge();
    rst_n     = 1;
    axi_rst_n = 1;
    check_desc_ready_rises();
  endtask

  task automatic check_desc_ready_rises();
    for (int k = 1; k <= 8; k++) begin
      @(posedge clk);
      if (desc_ready === 1'b1)
        return;
    end
    model.error("desc_ready did not rise within 8 edges of rst_n rising");
  endtask

  // Assert rst_n between edges, before_ps ahead of the next rising edge
  task automatic assert_core_reset(int before_ps);
    @(posedge clk);
    #((period_ps - before_ps) * 1ps);
    rst_n         = 0;
    rst_fall_time = $realtime;
    core_reset_asserted();
  endtask

  // Assert rst_n at a clk edge: phase 0 one picosecond before it, 1 at the
  // edge, 2 one picosecond after it, 3 a third of a period after it. The
  // edge is the first one after delay_ps from now.
  task automatic assert_core_reset_at(int delay_ps, int phase, output realtime fall_time);
    case (phase)
      0: begin
        #((delay_ps - 1) * 1ps);
        rst_n = 0;
      end
      1: begin
        #((delay_ps - 2) * 1ps);
        reset_at_edge = 1;
        @(posedge clk);
      end
      2: #((delay_ps + 1) * 1ps);
      default: #((delay_ps + period_ps / 3) * 1ps);
    endcase
    rst_n         = 0;
    fall_time     = $realtime;
    rst_fall_time = fall_time;
    core_reset_asserted();
  endtask

  task automatic core_reset_asserted();
    model.core_reset();
    send_queue.delete();
    #1ps;
    if (desc_ready !== 1'b0 || seg_valid !== 2'b00 || trim_valid !== 1'b0 || ptw_req_valid !== 1'b0)
      model.error($sformatf("outputs not low at once after rst_n fell: desc_ready %b seg_valid %b trim_valid %b ptw_req_valid %b",
                            desc_ready, seg_valid, trim_valid, ptw_req_valid));
  endtask

  task automatic release_core_reset();
    at_negedge();
    rst_n            = 1;
    release_time     = $realtime;
    first_ready_edge = -1;
    fork
      check_desc_ready_rises();
      check_axi_ready_rises();
    join
  endtask

  // An access offered when rst_n rises is taken within 8 axi_clk edges. The
  // slave may hold its readies low while nothing is offered.
  task automatic check_axi_ready_rises();
    bit offered = u_axi.awvalid || u_axi.wvalid || u_axi.arvalid;
    bit taken   = 0;
    for (int k = 1; k <= 8 && offered && !taken; k++) begin
      @(posedge axi_clk);
      #1ps;
      taken = u_axi.aw_done || u_axi.w_done || u_axi.ar_done;
    end
    if (offered && !taken)
      model.error("AXI access offered across the core reset not taken within 8 axi_clk edges of rst_n rising");
  endtask

  task automatic assert_axi_reset(int before_ps);
    @(posedge axi_clk);
    #((2 * period_ps - before_ps) * 1ps);
    axi_rst_n = 0;
    #1ps;
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
      model.error($sformatf("AXI outputs not low at once after axi_rst_n fell: aw %b w %b ar %b b %b r %b",
                            axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
  endtask

  // -------------------------------------------------------------------------
  // Test: sustained workload and figures
  // -------------------------------------------------------------------------

  task automatic test_workload();
    vtu_ref_op op;
    int        count;
    int        value;

    setup_ranges();
    model.keep_history     = 1;
    u_seg_ready.percent    = 100;
    u_trim_ready.percent   = 100;
    u_walker.latency_min   = 4;
    u_walker.latency_max   = 8;

    // Latency on an empty pipeline, first page on a range hit
    for (int k = 0; k < 12; k++)
      send_isolated(stim.workload_desc(k), op);

    // Page TLB contents for the page-hit cases
    send(stim.make_desc(0, 1, VA_CLEAN, 48'd512, 256, 0, 3));
    send(stim.make_desc(0, 0, VA_CLEAN + 48'h2_0000, 0, 256, 0, 3, 3));
    drain();
    for (int k = 0; k < 6; k++) begin
      send_isolated(stim.make_desc(k % 2, 1, VA_CLEAN + 48'(k * 8), 48'd512, 256, 0, 3), op);
      send_isolated(stim.make_desc(0, 0, VA_CLEAN + 48'h2_0000 + 48'(k * 64), 0, 128, 0, 3, 3), op);
    end

    // First element on a page TLB hit, later elements of its sub-group on
    // the adjacent page, which is walked
    for (int k = 0; k < 6; k++) begin
      bit [47:0] low = VA_CLEAN + 48'h8_0000 + 48'(k * 8192);
      desc_t     d;
      case (k % 3)
        0:       d = stim.make_desc(k % 2, 1, low + 48'h800, 48'h808, 3, 0, 3);
        1:       d = stim.make_desc(k % 2, 0, low + 48'hFF0, 0, 8, 0, 3);
        default: d = stim.make_desc(k % 2, 1, low + 48'h1100, -48'h808, 3, 0, 3);
      endcase
      send_isolated(stim.make_desc(0, 0, d.base_va, 0, 1, 0, 3), op);
      send_isolated(d, op);
    end

    // Back to back on range hits
    for (int k = 0; k < 240; k++)
      send(stim.workload_desc(k));
    wait_done(100000);

    // Overlapping, stride 0 and negative split strides among the others
    for (int k = 0; k < 60; k++)
      send((k % 3 == 2) ? stim.workload_desc(k) : stim.workload_any_stride_desc(k));
    wait_done(100000);

    // A run left in the spill as an overlapping operation starts
    for (int k = 0; k < 12; k++) begin
      desc_t a;
      desc_t b;
      stim.spill_pair(k, VA_WORK + 48'(($urandom_range(255)) * 4096), LANES, a, b);
      send(a);
      send(b);
    end
    wait_done();

    // Page TLB hits back to back
    for (int k = 0; k < 24; k++)
      send(stim.make_desc(k % 3 == 0, 1, VA_CLEAN + 48'(k * 8), 48'd512, 256, 0, 3));
    wait_done();

    value = model.latency_figure(0, count);
    report_figure("range_hit_latency", value, count);
    value = model.latency_figure(1, count);
    report_figure("page_hit_latency", value, count);
    value = model.extra_figure(0, count);
    report_figure("strided_extra_cycles", value, count);
    report_classes();
    value = model.extra_figure(1, count);
    report_figure("unit_extra_cycles", value, count);
  endtask

  task automatic report_classes();
    string names[4] = '{"overlapping", "stride 0", "negative stride, split elements",
                        "three runs in the last group, overlapping next"};
    foreach (names[c]) begin
      if (model.class_count[c] == 0)
        model.error($sformatf("no %s pair qualified for figure strided_extra_cycles", names[c]));
      else
        $display("  (%s: %0d pairs, largest excess %0d)", names[c], model.class_count[c], model.class_worst[c]);
    end
  endtask

  task automatic report_figure(string name, int value, int count);
    $display("FIGURE %s %0d", name, value);
    $display("  (%0d operations or pairs counted)", count);
    if (count == 0)
      model.error($sformatf("no operation qualified for figure %s", name));
  endtask

  // -------------------------------------------------------------------------
  // Test: page TLB misses and walker
  // -------------------------------------------------------------------------

  localparam bit [35:0] STREAM_VPN = 36'h12_0000;   // 1,024 pages behind the walker, no range entry

  task automatic test_walks();
    int        walks_before;
    bit [35:0] set_pages[3] = '{36'h931, 36'h2031, 36'h631};


    setup_ranges();
    u_seg_ready.percent  = 85;
    u_trim_ready.percent = 70;
    u_walker.latency_min = 1;
    u_walker.latency_max = 20;
    u_walker.ready_percent = 40;

    // A filled page is not walked again, a faulting one is
    send(stim.make_desc(0, 0, VA_WALK + 48'h1_0000, 0, 4, 0, 3));
    send(stim.make_desc(0, 0, VA_WALK + 48'h5_5000, 0, 4, 0, 3));
    drain();
    walks_before = u_walker.requests_for(36'h855, 1);
    send(stim.make_desc(0, 0, VA_WALK + 48'h1_0000, 0, 4, 0, 3));
    send(stim.make_desc(0, 0, VA_WALK + 48'h5_5000, 0, 4, 0, 3));
    drain();
    if (u_walker.requests_for(36'h810, 1) != 1)
      model.error($sformatf("page 810 walked %0d times, expected once", u_walker.requests_for(36'h810, 1)));
    if (u_walker.requests_for(36'h855, 1) == walks_before)
      model.error("faulting page 855 not walked again");

    // An odd page whose set index has bit 4 set, alone in its set, found
    // again after another page has been filled
    send(stim.make_desc(0, 0, VA_WALK + 48'h3_1000, 0, 4, 0, 3));
    drain();
    send(stim.make_desc(0, 0, VA_WALK + 48'h4_2000, 0, 4, 0, 3));
    drain();
    send(stim.make_desc(0, 0, VA_WALK + 48'h3_1000, 0, 4, 0, 3));
    drain();
    if (u_walker.requests_for(36'h831, 1) != 1)
      model.error($sformatf("page 831 walked %0d times, expected once", u_walker.requests_for(36'h831, 1)));

    // Three more odd pages of set 0x18 fill its other ways, and all four
    // are found again
    foreach (set_pages[k]) begin
      send(stim.make_desc(0, 0, {set_pages[k], 12'h000}, 0, 4, 0, 3));
      drain();
    end
    send(stim.make_desc(0, 0, VA_WALK + 48'h3_1000, 0, 4, 0, 3));
    foreach (set_pages[k])
      send(stim.make_desc(0, 0, {set_pages[k], 12'h800}, 0, 4, 0, 3));
    drain();
    expect_walks("four ways of one set", 36'h831, 1, 1);
    foreach (set_pages[k])
      expect_walks("four ways of one set", set_pages[k], 1, 1);

    // One VPN in three ASIDs, and global pages seen from every ASID
    for (int asid = 1; asid <= 3; asid++) begin
      send(stim.make_desc(0, 0, VA_WALK + 48'h2_0000, 0, 32, 0, 3, 0, 0, asid));
      send(stim.make_desc(1, 1, VA_GLOBAL + 48'h100, 48'd4096, 16, 0, 2, 0, 0, asid));
    end
    drain();
    if (u_walker.requests_for(36'h904, 2) != 0 || u_walker.requests_for(36'h904, 3) != 0)
      model.error("global page 904 walked again in another ASID");

    // Same-parity pairs, misses in element order, stale responses
    for (int k = 0; k < 30; k++) begin
      bit [35:0] vpn = 36'h800 + 36'($urandom_range(255));
      if ($urandom_range(2) == 0)
        u_walker.inject_stale(vpn, 16'(1 + $urandom_range(2)), stim.make_pte(40'hDEAD0 + 40'(k), 1, 1, 1, 1, $urandom_range(1)));
      case (k % 5)
        0: send(stim.make_desc(0, 1, VA_WALK + 48'($urandom_range(32'hF_0000)), 48'd8192, 16, 0, 3, 0, 1, 1 + k % 3));
        1: send(stim.make_desc(0, 0, VA_WALK + 48'($urandom_range(32'hF_0000)), 0, 256, 0, 3, 1, 1, 1 + k % 3));
        2: send(stim.make_desc(1, 1, VA_WALK + 48'($urandom_range(32'hF_0000)), 48'd4100, 24, 0, 2, 0, 0, 1 + k % 3));
        3: send(stim.make_desc(0, 1, VA_WALK + 48'h8_0000, -48'd2048, 40, 0, 3, 0, $urandom_range(1), 1 + k % 3));
        default: send(stim.random_desc(100));
      endcase
    end
    drain();

    // Walker back-pressure extremes
    u_walker.ready_percent = 5;
    u_walker.latency_min   = 0;
    u_walker.latency_max   = 2;
    for (int k = 0; k < 12; k++)
      send(stim.random_desc(100));
    drain();
    u_walker.ready_percent = 100;
    for (int k = 0; k < 12; k++)
      send(stim.random_desc(100));
    drain();

    // Page TLB capacity: four ways a set in each bank
    for (int k = 0; k < 1024; k++)
      model.set_pte(16'd1, STREAM_VPN + 36'(k), stim.make_pte(stim.walk_ppn(STREAM_VPN + 36'(k), 1), 1, 1, 0, 1));
    u_seg_ready.percent  = 100;
    u_trim_ready.percent = 100;
    u_walker.latency_min = 1;
    u_walker.latency_max = 4;
    stream_passes(2);
    stream_passes(4);
    same_page_two_asids(36'h13_0000);
    replacement_order();
  endtask

  // A full flush, then loads of 256 consecutive pages each from STREAM_VPN,
  // two passes. The second pass finds every page.
  task automatic stream_passes(int loads);
    int walks[2];
    flush_all();
    for (int pass = 0; pass < 2; pass++) begin
      int start = u_walker.requests;
      for (int k = 0; k < loads; k++)
        send(stim.make_desc(0, 1, {STREAM_VPN + 36'(k * 256), 12'h000}, 48'd4096, 256, 0, 0));
      drain();
      walks[pass] = u_walker.requests - start;
    end
    if (walks[0] != 256 * loads || walks[1] != 0)
      model.error($sformatf("%0d pages from vpn %h: %0d walks in the first pass, %0d in the second; expected %0d and 0",
                            256 * loads, STREAM_VPN, walks[0], walks[1], 256 * loads));
    else
      $display("%0d pages from vpn %h: %0d walks in the first pass, none in the second", 256 * loads, STREAM_VPN,
               walks[0]);
  endtask

  // A page filled in ASID 1, six other pages, then the same page in ASID 2.
  // Two of the six share its set, so the set still has a free way for ASID 2
  // and the ASID 1 entry must stay. Of the other four, one lies in the same
  // bank and three in the other bank.
  task automatic same_page_two_asids(bit [35:0] page);
    bit [35:0] others[6] = '{page + 36'h100, page + 36'h1, page + 36'h200, page + 36'h3, page + 36'h2, page + 36'h5};
    flush_all();
    model.set_pte(16'd1, page, stim.make_pte(stim.walk_ppn(page, 1), 1, 1, 0, 1));
    model.set_pte(16'd2, page, stim.make_pte(stim.walk_ppn(page, 2), 1, 1, 0, 1));
    foreach (others[k])
      model.set_pte(16'd1, others[k], stim.make_pte(stim.walk_ppn(others[k], 1), 1, 1, 0, 1));
    send(stim.make_desc(0, 0, {page, 12'h000}, 0, 1, 0, 3, 0, 0, 1));
    foreach (others[k])
      send(stim.make_desc(0, 0, {others[k], 12'h000}, 0, 1, 0, 3, 0, 0, 1));
    send(stim.make_desc(0, 0, {page, 12'h000}, 0, 1, 0, 3, 0, 0, 2));
    drain();
    send(stim.make_desc(0, 0, {page, 12'h008}, 0, 1, 0, 3, 0, 0, 1));
    drain();
    expect_walks("page in ASID 1 after six fills and the same page in ASID 2", page, 1, 1);
  endtask

  localparam bit [35:0] VICTIM_VPN = 36'h14_0000;   // 2,560 pages behind the walker, no range entry

  // Load one byte of each page in list order, merging runs of one page step
  // into strided loads, and compare the walks of every page with the model's
  task automatic touch_pages(string step, bit [35:0] pages[$], vtu_ref_page_tlb tlb);
    int        expected[bit [35:0]];
    int        walked[bit [35:0]];
    int        start = u_walker.request_log.size();
    int        total = 0;
    int        wrong = 0;
    int        first = 0;

    foreach (pages[k])
      if (tlb.access(pages[k], 16'd1)) begin
        expected[pages[k]] = expected.exists(pages[k]) ? expected[pages[k]] + 1 : 1;
        total++;
      end

    while (first < pages.size()) begin
      int     count;
      longint step_pages;
      count      = 1;
      step_pages = (first + 1 < pages.size()) ? longint'(pages[first + 1]) - longint'(pages[first]) : 1;
      while (first + count < pages.size() && count < 256
             && longint'(pages[first + count]) - longint'(pages[first + count - 1]) == step_pages)
        count++;
      send(stim.make_desc(0, 1, {pages[first], 12'h000}, 48'(step_pages * 4096), count, 0, 0));
      first += count;
    end
    drain();

    for (int k = start; k < u_walker.request_log.size(); k++) begin
      bit [35:0] vpn = u_walker.request_log[k][35:0];
      walked[vpn] = walked.exists(vpn) ? walked[vpn] + 1 : 1;
    end
    foreach (walked[vpn])
      if (!expected.exists(vpn) || expected[vpn] != walked[vpn]) begin
        wrong++;
        if (wrong <= 8)
          model.error($sformatf("%s: page %h (bank %0d, set %0d) walked %0d times, expected %0d", step, vpn,
                                vpn[0], vpn[7:1], walked[vpn], expected.exists(vpn) ? expected[vpn] : 0));
      end
    foreach (expected[vpn])
      if (!walked.exists(vpn)) begin
        wrong++;
        if (wrong <= 8)
          model.error($sformatf("%s: page %h (bank %0d, set %0d) walked 0 times, expected %0d", step, vpn,
                                vpn[0], vpn[7:1], expected[vpn]));
      end
    if (wrong == 0)
      $display("%s: %0d pages, %0d walks, as predicted", step, pages.size(), total);
    else
      model.error($sformatf("%s: %0d pages walked other than predicted", step, wrong));
  endtask

  // Every set of both banks is filled, then given one to three new pages,
  // and its four earlier pages are loaded again newest first, so that the
  // walks are exactly the pages that the new ones replaced. The count varies
  // from set to set in both rounds, so each pointer is met in every state,
  // and fills of sets with other pointers fall between two fills of one set.
  task automatic replacement_order();
    vtu_ref_page_tlb tlb = new();
    bit [35:0]       pages[$];
    bit [35:0]       earlier[256][$];
    bit [35:0]       next_page = VICTIM_VPN;

    for (int k = 0; k < 2560; k++)
      model.set_pte(16'd1, VICTIM_VPN + 36'(k), stim.make_pte(stim.walk_ppn(VICTIM_VPN + 36'(k), 1), 1, 1, 0, 1));
    flush_all();
    tlb.flush();

    // Four pages a set
    for (int k = 0; k < 1024; k++)
      pages.push_back(next_page + 36'(k));
    next_page += 1024;
    touch_pages("replacement, four pages a set", pages, tlb);

    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 256; i++)
        tlb.held(VICTIM_VPN + 36'(i), earlier[i]);

      // One to three new pages a set
      pages.delete();
      for (int j = 0; j < 3; j++)
        for (int i = 0; i < 256; i++)
          if (j < 1 + (i + round) % 3)
            pages.push_back(next_page + 36'(256 * j + i));
      next_page += 768;
      touch_pages($sformatf("replacement round %0d, new pages", round), pages, tlb);

      // Earlier pages, newest first
      pages.delete();
      for (int r = 0; r < 4; r++)
        for (int i = 255; i >= 0; i--)
          pages.push_back(earlier[i][r]);
      touch_pages($sformatf("replacement round %0d, earlier pages newest first", round), pages, tlb);
    end

    // Nothing held is walked
    pages.delete();
    for (int i = 0; i < 256; i++)
      tlb.held(VICTIM_VPN + 36'(i), earlier[i]);
    for (int r = 0; r < 4; r++)
      for (int i = 255; i >= 0; i--)
        pages.push_back(earlier[i][r]);
    touch_pages("replacement, pages held at the end", pages, tlb);
  endtask

  // -------------------------------------------------------------------------
  // Test: fault-only-first and exceptions
  // -------------------------------------------------------------------------

  task automatic test_fof();
    vtu_ref_op a;
    vtu_ref_op b;

    setup_ranges();
    model.set_pte(16'd2, 36'h2000, stim.make_pte(stim.walk_ppn(36'h2000, 2), 1, 0, 0, 1));
    u_seg_ready.percent  = 90;
    u_trim_ready.percent = 60;

    // Elements 8 to 15 on page 0x20, which faults in ASID 2: trim at 8
    send(stim.make_desc(0, 0, 48'h1_FFC0, 0, 16, 0, 3, 0, 1, 2));
    // Element 7 split across the faulting boundary: trim at 7
    send(stim.make_desc(0, 0, 48'h1_FFC4, 0, 16, 0, 3, 0, 1, 2));
    // Fault at vstart: exception
    send(stim.make_desc(0, 0, 48'h1_FFC0, 0, 16, 8, 3, 0, 1, 2));
    send(stim.make_desc(0, 0, 48'h1_FFC4, 0, 16, 7, 3, 0, 1, 2));
    // Without fault-only-first: exception
    send(stim.make_desc(0, 0, 48'h1_FFC0, 0, 16, 0, 3, 0, 0, 2));
    // Fault at element 0 with fault-only-first: exception
    send(stim.make_desc(0, 0, 48'h2_0000, 0, 16, 0, 3, 0, 1, 2));
    // Same ops in ASID 1, where page 0x20 is mapped
    send(stim.make_desc(0, 0, 48'h1_FFC0, 0, 16, 0, 3, 0, 1, 1));
    send(stim.make_desc(0, 0, 48'h1_FFC4, 0, 16, 0, 3, 0, 1, 1));
    drain();

    // Permission faults: store to read-only, user and supervisor, mxr
    send(stim.make_desc(1, 0, VA_RDONLY + 48'h0FF0, 0, 8, 0, 3, 0, 1));
    send(stim.make_desc(0, 0, VA_RDONLY + 48'h0FF0, 0, 8, 0, 3, 0, 1));
    send(stim.make_desc(1, 1, VA_RANGE0 + 48'hFFFE0, 48'd16, 8, 0, 2, 0, 1));
    send(stim.make_desc(0, 0, VA_SUPER + 48'h10, 0, 8, 0, 3, 0, 1, 1, 1));
    send(stim.make_desc(0, 0, VA_SUPER + 48'h10, 0, 8, 0, 3, 0, 1, 1, 0));
    send(stim.make_desc(0, 0, VA_RANGE0 + 48'h10, 0, 8, 0, 3, 0, 1, 1, 0, 0, 0));
    send(stim.make_desc(0, 0, VA_RANGE0 + 48'h10, 0, 8, 0, 3, 0, 1, 1, 0, 0, 1));
    send(stim.make_desc(0, 0, VA_XONLY + 48'h20, 0, 8, 0, 3, 0, 1, 1, 1, 0));
    send(stim.make_desc(0, 0, VA_XONLY + 48'h20, 0, 8, 0, 3, 0, 1, 1, 1, 1));
    send(stim.make_desc(1, 0, VA_XONLY + 48'h20, 0, 8, 0, 3, 0, 1, 1, 1, 1));
    send(stim.make_desc(1, 1, VA_DEVICE + 48'hFFC0, 48'd64, 8, 0, 3, 0, 1, 1, 0));
    drain();

    // A later element runs into a faulting or forbidden page
    send(stim.make_desc(0, 1, VA_RANGE0 + 48'hF_F000, 48'd1024, 16, 0, 3, 0, 1));
    send(stim.make_desc(1, 1, VA_RDONLY - 48'h800, 48'd256, 32, 2, 2, 0, 1));
    send(stim.make_desc(0, 1, VA_WALK + 48'h5_1000, -48'd1000, 64, 0, 3, 0, 1));
    send(stim.make_desc(0, 1, VA_WALK + 48'h4_0FFC, 48'd4096, 8, 0, 3, 0, 1));
    send(stim.make_desc(0, 0, VA_WALK + 48'h4_FFFC, 0, 8, 0, 3, 0, 1));
    send(stim.make_desc(0, 1, VA_WALK + 48'h4_FFFE, 48'd1, 8, 0, 3, 0, 1));
    send(stim.make_desc(1, 1, VA_RANGE0, 48'd0, 20, 0, 3, 0, 1));
    // Element 64 straddles page 0x1F and page 0x20, read-only in ASID 3
    send(stim.make_desc(1, 0, 48'h1_EFE0, 0, 128, 0, 3, 7, 1, 3));
    send(stim.make_desc(1, 0, 48'h1_EFE0, 0, 128, 0, 3, 7, 0, 3));
    // Device pages do not trim in this stepping
    send(stim.make_desc(0, 0, VA_DEVICE + 48'hFFC0, 0, 8, 0, 3, 0, 1, 1, 0));
    send(stim.make_desc(0, 1, VA_WALK + 48'h7_7000, 48'd4096, 3, 0, 3, 0, 1, 1));
    send(stim.make_desc(0, 1, VA_WALK + 48'h7_8000, -48'd4096, 3, 0, 3, 0, 1, 1));
    send(stim.make_desc(0, 0, VA_GLOBAL + 48'h3_3FF0, 0, 8, 0, 3, 0, 1, 2));
    // Faults where no element is active: nothing to report
    send(stim.make_desc(0, 0, 48'h2_0000, 0, 0, 0, 3, 0, 1, 2));
    send(stim.make_desc(0, 0, 48'h2_0000, 0, 4, 9, 3, 0, 1, 2));
    drain();

    // Overlapping and negative strides with split elements. In ASID 2 page
    // 0x20 is unmapped; in every ASID pages 0xE and 0xF are unmapped.
    expect_report("stride 40, 64-byte segments into page 0x20",
                  stim.make_desc(0, 1, 48'h1_EF80, 48'd40, 256, 0, 3, 7, 1, 2), 0, 105, 48'h2_0000, 1);
    expect_report("the same without fault-only-first",
                  stim.make_desc(0, 1, 48'h1_EF80, 48'd40, 256, 0, 3, 7, 0, 2), 1, 105, 48'h2_0000, 1);
    expect_report("stride 1, eew 8, into page 0x20",
                  stim.make_desc(1, 1, 48'h1_FFF0, 48'd1, 64, 0, 3, 0, 1, 2), 0, 9, 48'h2_0000, 1);
    expect_report("stride 0, element split onto page 0x20",
                  stim.make_desc(0, 1, 48'h1_FFFC, 48'd0, 16, 0, 3, 0, 1, 2), 1, 0, 48'h2_0000, 1);
    expect_report("stride -64, higher piece clean, lower piece faults",
                  stim.make_desc(0, 1, 48'h1_1FFC, -48'd64, 200, 0, 3, 0, 1, 1), 0, 128, 48'h0_FFFC, 1);
    expect_report("stride -8192, both pieces fault, higher first",
                  stim.make_desc(0, 1, 48'h1_0FFC, -48'd8192, 4, 0, 3, 0, 1, 1), 0, 1, 48'h0_F000, 1);
    expect_report("stride -64 from a split element on two faulting pages",
                  stim.make_desc(0, 1, 48'h0_EFFC, -48'd64, 8, 0, 3, 0, 1, 1), 1, 0, 48'h0_F000, 1);
    expect_report("stride -3, eew 4, into page 0xF",
                  stim.make_desc(0, 1, 48'h1_0040, -48'd3, 64, 0, 2, 0, 1, 1), 0, 22, 48'h0_FFFE, 1);
    expect_report("stride -3 from vstart 30",
                  stim.make_desc(1, 1, 48'h1_0040, -48'd3, 64, 30, 2, 0, 1, 1), 1, 30, 48'h0_FFE6, 1);
    expect_report("stride 8188, store onto read-only page 0x20 ahead of unmapped 0x21",
                  stim.make_desc(1, 1, 48'h1_F000, 48'd8188, 4, 0, 3, 0, 1, 3), 0, 1, 48'h2_0FFC, 2);

    // Runs cut back at the trim point. Stride -4096 from 0x808FFC splits
    // every element, higher piece first. Element 2's lower piece is the first
    // on supervisor page 0x806, so the run on page 0x807 keeps only element
    // 1, which ends there at its byte 3.
    expect_report("stride -4096, element 2 onto supervisor page 0x806",
                  stim.make_desc(0, 1, VA_WALK + 48'h8FFC, -48'd4096, 4, 0, 3, 0, 1), 0, 2, 48'h80_6FFC, 2);
    expect_report("the same as a store",
                  stim.make_desc(1, 1, VA_WALK + 48'h8FFC, -48'd4096, 4, 0, 3, 0, 1), 0, 2, 48'h80_6FFC, 2);
    // Stride -1 from 0x100010: element 17 (0xFFFFF to 0x100006) is the first
    // to reach page 0xFF, which the walker does not map
    expect_report("stride -1 from 0x100010 into unmapped page 0xFF",
                  stim.make_desc(0, 1, VA_RANGE0 + 48'h10, -48'd1, 40, 0, 3, 0, 1), 0, 17, 48'h0F_FFFF, 1);
    // Stride 2 from 0x1FFFE0: element 13 (0x1FFFFA to 0x200001) is the first
    // on read-only page 0x200
    expect_report("store, stride 2 from 0x1FFFE0, vstart 4, onto read-only page 0x200",
                  stim.make_desc(1, 1, VA_RANGE0 + 48'hF_FFE0, 48'd2, 60, 4, 3, 0, 1), 0, 13, VA_RDONLY, 2);

    // Stride 1 from 0x1FFFF84 runs from range page 0x1FFF into page 0x2000
    // of the walker at element 117, so group 10 (elements 110 to 120) is cut
    // there between the short and long paths while its run on page 0x1FFF
    // goes on to element 123. With page 0x2000 in the page TLB the operation
    // takes its 24 groups and three cycles more, once.
    u_seg_ready.percent  = 100;
    u_trim_ready.percent = 100;
    send_isolated(stim.make_desc(0, 0, VA_CLEAN, 0, 4, 0, 3), a);
    send_pair(stim.make_desc(0, 1, VA_CLEAN - 48'h7C, 48'd1, 256, 0, 3, 0, 1),
              stim.make_desc(0, 1, VA_WORK + 48'h8_0000, 48'd800, 64, 0, 3),
              stim.make_desc(1, 1, VA_WORK + 48'h9_0000, 48'd800, 64, 0, 3), a, b);
    if (a.cycles_expected != 24 || a.report_expected)
      model.error($sformatf("stride 1 from 0x1FFFF84: model counts %0d cycles, report %0d; worked out 24, none",
                            a.cycles_expected, a.report_expected));
    expect_latency("stride 1 from range page 0x1FFF into page TLB page 0x2000", a, 12);
    expect_spacing("stride 1 from range page 0x1FFF into page TLB page 0x2000", a, b, 24 + 3);
    // In ASID 2 page 0x2000 is read-only, so a store trims at the cut
    expect_report("store, stride 1 from 0x1FFFF84 onto read-only page 0x2000",
                  stim.make_desc(1, 1, VA_CLEAN - 48'h7C, 48'd1, 256, 0, 3, 0, 1, 2), 0, 117, VA_CLEAN, 2);
    u_seg_ready.percent  = 90;
    u_trim_ready.percent = 60;

    for (int k = 0; k < 60; k++) begin
      desc_t d = stim.random_desc(40);
      d.fof = ($urandom_range(3) != 0);
      send(d);
    end
    drain();
  endtask

  // The report is checked against the model; the model's own expectation is
  // checked here against a value worked out by hand
  task automatic expect_report(string what, desc_t d, bit exception, int vl, bit [47:0] va, int cause);
    vtu_ref_op op;
    send_isolated(d, op);
    if (!op.report_expected || op.report.exception != exception || op.report.vl != vl
        || op.report.va != va || op.report.cause != cause)
      model.error($sformatf("%s: model expects report %0d exception %0d vl %0d va %h cause %0d, worked out %0d %0d %h %0d",
                            what, op.report_expected, op.report.exception, op.report.vl, op.report.va,
                            op.report.cause, exception, vl, va, cause));
    else if (op.report_seen)
      $display("%s: %s at %0d, va %h, cause %0d, %0d segments", what, pick(exception, "exception", "trim"),
               vl, va, cause, op.segments);
  endtask

  // -------------------------------------------------------------------------
  // Test: flushes
  // -------------------------------------------------------------------------

  task automatic access_pages(int asid);
    send(stim.make_desc(0, 1, VA_WALK + 48'h1_0000, 48'd4096, 4, 0, 3, 0, 0, asid));
    send(stim.make_desc(0, 0, VA_GLOBAL + 48'h4000, 0, 8, 0, 3, 0, 0, asid));
    drain();
  endtask

  task automatic expect_walks(string step, bit [35:0] vpn, int asid, int count);
    if (u_walker.requests_for(vpn, asid) != count)
      model.error($sformatf("%s: page %h asid %0d walked %0d times, expected %0d",
                            step, vpn, asid, u_walker.requests_for(vpn, asid), count));
  endtask

  // A walk held in the walker while a flush starts must be dropped and sent again
  task automatic flush_with_walk_in_flight(bit by_asid, bit [35:0] vpn);
    int walks_before = u_walker.requests_for(vpn, 1);
    u_walker.hold = 1;
    send(stim.make_desc(0, 0, {vpn, 12'h100}, 0, 4, 0, 3, 0, 0, 1));
    while (u_walker.requests_for(vpn, 1) == walks_before)
      @(posedge clk);
    expect_status("walk held in the walker", 4'b0101, 4'b0101);
    model.set_pte(16'd1, vpn, stim.make_pte(stim.walk_ppn(vpn, 1) + 40'h777, 1, 1, 0, 1));
    if (by_asid)
      flush_asid(1);
    else
      flush_all();
    cycles(2);
    u_walker.hold = 0;
    drain();
    expect_walks(by_asid ? "flush by ASID with a walk in flight" : "full flush with a walk in flight", vpn, 1, walks_before + 2);
    if (by_asid)
      wait_flush_idle();
  endtask

  // Compare the STATUS bits under mask
  task automatic expect_status(string step, bit [3:0] mask, bit [3:0] value);
    bit [31:0] status;
    read_status(status);
    if ((status[3:0] & mask) !== value)
      model.error($sformatf("%s: STATUS %b, expected %b under mask %b", step, status[3:0], value, mask));
  endtask

  task automatic test_flush();
    bit [31:0] status;
    bit [31:0] data;
    int        start;

    setup_ranges();
    u_seg_ready.percent  = 90;
    u_walker.latency_min = 6;
    u_walker.latency_max = 14;

    expect_status("idle after reset", 4'b1111, 4'b0000);
    access_pages(1);
    access_pages(2);
    expect_status("idle after traffic", 4'b1111, 4'b0000);
    expect_walks("first access", 36'h810, 1, 1);
    expect_walks("first access", 36'h904, 1, 1);
    access_pages(1);
    expect_walks("hit", 36'h810, 1, 1);

    // FLUSH needs all four strobes
    reg_write('h008, 32'h1, 4'h1);
    reg_read('h008, data);
    access_pages(1);
    expect_walks("partial-strobe flush", 36'h810, 1, 1);

    // Full flush
    flush_all();
    access_pages(1);
    expect_walks("full flush", 36'h810, 1, 2);
    expect_walks("full flush", 36'h811, 1, 2);
    expect_walks("full flush", 36'h904, 1, 2);

    // Flush by ASID keeps other ASIDs and global pages
    access_pages(2);
    flush_asid(1);
    read_status(status);
    start = edge_count;
    wait_flush_idle();
    $display("Flush by ASID: flush_busy %0d after the response, clear %0d cycles later", status[1], edge_count - start);
    access_pages(1);
    access_pages(2);
    expect_walks("flush by ASID", 36'h810, 1, 3);
    expect_walks("flush by ASID, other ASID", 36'h810, 2, 2);
    expect_walks("flush by ASID, global page", 36'h904, 1, 2);

    // A flush by ASID that starts as an operation enters the pipeline holds
    // it at some stage, and STATUS.busy stays set while it waits. The AXI
    // master runs without random delays so that each step of the sweep
    // moves the flush by one cycle.
    u_axi.random_delays = 0;
    for (int delay = 0; delay < 12; delay++) begin
      vtu_ref_op held;
      bit        waiting = 0;
      fork
        flush_asid(3);
        begin
          cycles(delay);
          send(stim.make_desc(0, 1, VA_RANGE0 + 48'h100, 48'd64, 4, 0, 3));
          wait_sent();
          held = last_accepted;
        end
      join
      read_status(status);
      foreach (model.pending[k])
        if (model.pending[k] == held)
          waiting = 1;
      if (waiting && !status[0])
        model.error($sformatf("STATUS %b read while op tag %0d waits behind a flush by ASID, expected busy",
                              status[3:0], held.desc.tag));
      wait_flush_idle();
      drain();
    end
    u_axi.random_delays = 1;

    // A changed mapping is seen after the flush
    model.set_pte(16'd1, 36'h812, stim.make_pte(stim.walk_ppn(36'h812, 1) + 40'h55, 1, 1, 0, 1));
    flush_asid(1);
    wait_flush_idle();
    access_pages(1);

    // Walks in flight across both kinds of flush
    flush_with_walk_in_flight(0, 36'h821);
    flush_with_walk_in_flight(1, 36'h822);

    // Lookups during a flush by ASID, and a flush queued behind it
    fork
      begin
        flush_asid(2);
        flush_all();
        flush_asid(3);
      end
      begin
        for (int k = 0; k < 40; k++)
          send(stim.random_desc(30));
        wait_done();
      end
    join
    wait_flush_idle();
    for (int k = 0; k < 30; k++)
      send(stim.random_desc(40));
    fork
      flush_all();
    join_none
    drain();
  endtask

  // -------------------------------------------------------------------------
  // Test: back-pressure
  // -------------------------------------------------------------------------

  task automatic test_backpressure();
    int accepted_before;
    int accepted;
    bit saw_full = 0;
    bit queue_full = 0;

    setup_ranges();
    u_seg_ready.percent  = 35;
    u_trim_ready.percent = 25;
    desc_gap_percent     = 30;
    for (int k = 0; k < 60; k++)
      send(stim.random_desc(15));
    drain();

    // Queue full with the output stopped
    desc_gap_percent         = 0;
    u_seg_ready.stall_cycles = 1500;
    u_trim_ready.stall_cycles = 1500;
    accepted_before = model.ops_accepted;
    for (int k = 0; k < 60; k++)
      send(stim.make_desc(0, 0, VA_RANGE0 + 48'(k * 64), 0, 4, 0, 3));
    for (int k = 0; k < 1200 && !saw_full; k++) begin
      @(posedge clk);
      if (desc_valid === 1'b1 && desc_ready === 1'b0 && k > 100)
        saw_full = 1;
    end
    accepted = model.ops_accepted - accepted_before;
    if (!saw_full)
      model.error("desc_ready never fell with the output stopped");
    if (accepted < 32)
      model.error($sformatf("only %0d descriptors accepted with the output stopped, the queue holds 32", accepted));
    $display("Output stopped: %0d descriptors accepted before desc_ready fell", accepted);
    u_seg_ready.stall_cycles  = 0;
    u_trim_ready.stall_cycles = 0;
    drain();

    // Queue filled one descriptor at a time with the output stopped, eight
    // idle cycles after each accept
    u_seg_ready.stall_cycles  = 1500;
    u_trim_ready.stall_cycles = 1500;
    accepted_before = model.ops_accepted;
    for (int k = 0; k < 60 && !queue_full; k++) begin
      int waited;
      waited = 0;
      send(stim.make_desc(0, 0, VA_RANGE0 + 48'(k * 64), 0, 4, 0, 3));
      while ((send_queue.size() > 0 || desc_valid) && waited < 40) begin
        @(posedge clk);
        waited++;
      end
      queue_full = waited >= 40;
      cycles(8);
    end
    accepted = model.ops_accepted - accepted_before;
    if (!queue_full)
      model.error("desc_ready never stayed low with the output stopped and descriptors offered one at a time");
    if (accepted < 32)
      model.error($sformatf("only %0d descriptors accepted one at a time with the output stopped, the queue holds 32",
                            accepted));
    $display("Output stopped, one descriptor at a time: %0d accepted before desc_ready stayed low", accepted);
    u_seg_ready.stall_cycles  = 0;
    u_trim_ready.stall_cycles = 0;
    drain();

    // Reports held back while segments flow
    u_seg_ready.percent       = 100;
    u_trim_ready.stall_cycles = 300;
    for (int k = 0; k < 8; k++)
      send(stim.make_desc(0, 0, VA_XONLY + 48'(k * 64), 0, 4, 0, 3));
    drain();

    // Bursts of stalls in both consumers
    u_seg_ready.percent  = 60;
    u_trim_ready.percent = 10;
    for (int k = 0; k < 80; k++) begin
      desc_t d = stim.random_desc(10);
      d.fof = $urandom_range(1);
      send(d);
      if (k % 20 == 10) begin
        u_seg_ready.stall_cycles  = 200;
        u_trim_ready.stall_cycles = 300;
      end
    end
    drain();
  endtask

  // -------------------------------------------------------------------------
  // Test: range entry writes in traffic
  // -------------------------------------------------------------------------

  task automatic test_range_write();
    bit [31:0] data;

    setup_ranges();
    program_range(10, 32'h0060, 32'h0063, 36'h0_0000_0A00, RNG_V | RNG_R | RNG_W | RNG_U);
    u_seg_ready.percent  = 80;
    u_walker.latency_min = 2;
    u_walker.latency_max = 6;

    fork
      begin
        for (int k = 0; k < 120; k++) begin
          int    eew  = $urandom_range(3);
          int    size = 1 << eew;
          desc_t d    = stim.make_desc($urandom_range(1), $urandom_range(1), VA_SWAP + 48'($urandom_range(32'h3_FFFF)),
                                  48'(size * (1 + $urandom_range(300))), $urandom_range(1, 64), 0, eew);
          send(d);
        end
        wait_done(80000);
      end
      begin
        for (int k = 0; k < 40; k++) begin
          case ($urandom_range(4))
            0: reg_write('h108 + 16 * 10, $urandom());
            1: reg_write('h10C + 16 * 10, 32'h0000_0016);
            2: reg_write('h10C + 16 * 10, {20'h0, 4'($urandom_range(15)), 2'b00, RNG_V | RNG_R | RNG_W | RNG_U | ($urandom_range(1) ? RNG_DEV : 6'h0)});
            3: reg_write('h104 + 16 * 10, 32'h0061 + $urandom_range(2));
            default: reg_write('h108 + 16 * 10, $urandom(), 4'($urandom_range(1, 15)));
          endcase
          cycles($urandom_range(60));
        end
      end
    join
    drain();

    // Read back every register of the entries in use
    for (int n = 0; n < 16; n++)
      for (int r = 0; r < 4; r++)
        reg_read('h100 + 16 * n + 4 * r, data);

    // Stable configuration after the writes
    for (int k = 0; k < 40; k++)
      send(stim.random_desc(20));
    drain();
  endtask

  // -------------------------------------------------------------------------
  // Test: core domain reset alone
  // -------------------------------------------------------------------------

  task automatic test_core_reset();
    bit [35:0] stale_vpn;
    bit [15:0] stale_asid;
    bit [35:0] target_vpn;
    int        walks_before;
    bit [31:0] data;

    setup_ranges();
    u_seg_ready.percent  = 70;
    u_trim_ready.percent = 70;

    for (int round = 0; round < 3; round++) begin
      int deadline;

      // Traffic with walks in flight
      u_walker.latency_min = 25;
      u_walker.latency_max = 40;
      for (int k = 0; k < 12; k++)
        send(stim.random_desc(20));
      target_vpn = 36'h20F0 + 36'(round);
      send(stim.make_desc(0, 0, {target_vpn, 12'h000}, 0, 64, 0, 3, 0, 0, 1));
      deadline = edge_count + 30000;
      while (!(u_walker.busy && u_walker.walk_vpn == target_vpn) && edge_count < deadline)
        @(posedge clk);
      if (!(u_walker.busy && u_walker.walk_vpn == target_vpn)) begin
        model.error("core reset test: no walk in flight to reset across");
        return;
      end
      stale_vpn  = u_walker.walk_vpn;
      stale_asid = u_walker.walk_asid;

      // Reset between edges with a descriptor offered, response held
      u_walker.hold = 1;
      send(stim.make_desc(0, 0, VA_RANGE0, 0, 8, 0, 3));
      while (!desc_valid)
        @(posedge clk);
      assert_core_reset(150 + 100 * round);
      walks_before = u_walker.requests_for(stale_vpn, stale_asid);
      cycles(4);

      // The page now maps elsewhere, so the walk in flight carries a stale mapping
      model.set_pte(stale_asid, stale_vpn, stim.make_pte(stim.walk_ppn(stale_vpn, stale_asid) + 40'h4321, 1, 1, 0, 1));
      at_negedge();
      desc_cur = stim.make_desc(0, 0, {stale_vpn, 12'h040}, 0, 8, 0, 3, 0, 0, stale_asid);
      desc_cur.tag = next_tag;
      next_tag++;
      desc_valid = 1;

      // A write waiting for the core domain is done after the reset
      fork
        reg_write('h108 + 16 * 12, 32'hA5A5_0000 + round);
      join_none
      cycles(3);

      release_core_reset();
      cycles(3);
      expect_status("walker busy after the reset", 4'b1101, 4'b1001);
      u_walker.hold        = 0;
      u_walker.latency_min = 3;
      u_walker.latency_max = 8;
      wait_done();
      if (first_ready_edge < 0 || last_accept_edge != first_ready_edge)
        model.error("descriptor held across the reset was not taken in the first cycle of desc_ready");
      if (u_walker.requests_for(stale_vpn, stale_asid) != walks_before + 1)
        model.error($sformatf("page %h walked %0d times after the reset, expected once",
                              stale_vpn, u_walker.requests_for(stale_vpn, stale_asid) - walks_before));
      cycles(20);
      reg_read('h108 + 16 * 12, data);
      reg_read('h000, data);
      reg_read('h100, data);
      reg_read('h19C, data);

      // Configuration is gone: set it up again and go on
      setup_ranges();
      for (int k = 0; k < 15; k++)
        send(stim.random_desc(20));
      drain();
    end

    // Resets at random points of random traffic
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 30; k++)
        send(stim.random_desc(30));
      cycles(50 + $urandom_range(400));
      for (int k = 0; k < 2000 && seg_valid === 2'b00; k++)
        @(posedge clk);
      assert_core_reset($urandom_range(50, period_ps - 50));
      cycles($urandom_range(1, 6));
      desc_cur   = stim.random_desc(0);
      desc_cur.tag = next_tag;
      next_tag++;
      desc_valid = $urandom_range(1);
      release_core_reset();
      drain();
      setup_ranges();
    end

    drain();
    core_reset_sweep();
  endtask

  // -------------------------------------------------------------------------
  // Core domain reset across one AXI access
  // -------------------------------------------------------------------------

  localparam int CUT_ADDR = 'h1F8;   // RANGE_OFFSET[15], every bit read-write

  typedef struct {
    realtime   start;
    realtime   fall;
    realtime   rise;
    realtime   taken;        // AW and W both, for a write
    realtime   offered;      // first edge with the response valid
    int        taken_edge;   // axi_clk edges after the fall, 0 for none
    int        offer_edge;
    bit        partial;      // AW and W on either side of the second edge
    int        responses;
    bit [1:0]  resp;
    bit [31:0] data;
  } cut_t;

  function automatic void offer_access(bit is_write, bit [31:0] value, bit take_response);
    if (is_write) begin
      u_axi.awaddr  = 12'(CUT_ADDR);
      u_axi.wdata   = value;
      u_axi.wstrb   = 4'hF;
      u_axi.awvalid = 1;
      u_axi.wvalid  = 1;
      u_axi.bready  = take_response;
    end else begin
      u_axi.araddr  = 12'(CUT_ADDR);
      u_axi.arvalid = 1;
      u_axi.rready  = take_response;
    end
  endfunction

  // Start at the negedge of clk after an axi_clk edge and offer one access
  // offer_edges axi_clk edges later, held until taken. rst_n falls at clk
  // edge fall_edge from the start (1 is the clk edge between axi_clk edges)
  // in the given phase, and rises hold clk edges later. fall_edge 0 leaves
  // rst_n alone. The response is taken at once, or wait_edges axi_clk edges
  // after it is offered.
  task automatic cut_access(bit is_write, bit [31:0] value, int offer_edges, int fall_edge, int phase,
                            int hold, int wait_edges, output cut_t c);
    bit aw_taken     = 0;
    bit w_taken      = 0;
    bit taken        = 0;
    bit reset_done   = (fall_edge == 0);
    int quiet        = 0;
    int valid_edges  = 0;
    int edges        = 0;
    int fall_edges   = 0;
    int address_edge = 0;
    int data_edge    = 0;

    c = '{start: 0, fall: 0, rise: 0, taken: 0, offered: 0, taken_edge: 0, offer_edge: 0, partial: 0,
          responses: 0, resp: 0, data: 0};
    @(posedge axi_clk);
    at_negedge();
    c.start = $realtime;
    if (offer_edges == 0)
      offer_access(is_write, value, wait_edges == 0);
    fork
      if (fall_edge > 0) begin
        realtime fall_time;
        assert_core_reset_at(low_ps + (fall_edge - 1) * period_ps, phase, fall_time);
        c.fall = fall_time;
        cycles(hold);
        release_core_reset();
        c.rise  = release_time;
        reset_done = 1;
      end
      while (edges < 200 && !(reset_done && taken && c.responses > 0 && quiet >= 6)) begin
        realtime at;
        @(posedge axi_clk);
        at = $realtime;
        #1ps;
        edges++;
        if (c.fall > 0 && at > c.fall)
          fall_edges++;
        if (edges == offer_edges)
          offer_access(is_write, value, wait_edges == 0);
        if (u_axi.aw_done || u_axi.ar_done)
          address_edge = fall_edges;
        if (u_axi.aw_done) begin
          aw_taken      = 1;
          u_axi.awvalid = 0;
        end
        if (u_axi.w_done) begin
          w_taken      = 1;
          u_axi.wvalid = 0;
        end
        if (u_axi.ar_done) begin
          taken         = 1;
          u_axi.arvalid = 0;
        end
        if (u_axi.w_done)
          data_edge = fall_edges;
        if (is_write && aw_taken && w_taken)
          taken = 1;
        if (taken && c.taken == 0) begin
          c.taken      = at;
          c.taken_edge = fall_edges;
        end
        if ((is_write ? u_axi.b_valid_now : u_axi.r_valid_now) && c.offered == 0) begin
          c.offered    = at;
          c.offer_edge = fall_edges;
        end
        if (c.offered > 0)
          valid_edges++;
        if (valid_edges > wait_edges) begin
          u_axi.bready = is_write;
          u_axi.rready = !is_write;
        end
        if (u_axi.b_done || u_axi.r_done) begin
          c.responses++;
          c.resp = u_axi.b_done ? u_axi.b_taken_resp : u_axi.r_taken_resp;
          c.data = u_axi.r_taken_data;
        end
        if (c.responses > 0)
          quiet++;
      end
    join
    at_negedge();
    {u_axi.awvalid, u_axi.wvalid, u_axi.arvalid, u_axi.bready, u_axi.rready} = '0;

    // AW and W on either side of the second axi_clk edge after the fall
    if (is_write && taken && c.fall > 0)
      c.partial = (address_edge <= 2) != (data_edge <= 2);
    if (!taken)
      model.error($sformatf("AXI %s never taken (rst_n at clk edge %0d phase %0d)",
                            pick(is_write, "write", "read"), fall_edge, phase));
  endtask

  // One access cut by a core reset, and the checks of its outcome
  task automatic cut_trial(bit is_write, int offer_edges, int fall_edge, int phase, int wait_edges);
    bit [31:0] tag      = (offer_edges << 12) + (fall_edge << 4) + (phase << 1) + is_write;
    bit [31:0] prior    = 32'hB000_0000 + tag;
    bit [31:0] value    = 32'hA000_0000 + tag;
    bit [31:0] expected = 0;
    bit        either   = 0;
    bit [31:0] data;
    bit [1:0]  resp;
    bit        ok;
    cut_t      c;
    string     what = $sformatf("%s offered at axi_clk edge %0d, rst_n at clk edge %0d phase %0d%s",
                                pick(is_write, "write", "read"), offer_edges, fall_edge, phase,
                                pick(wait_edges > 0, ", response held", ""));

    reg_write(CUT_ADDR, prior);
    cut_access(is_write, value, offer_edges, fall_edge, phase, ((fall_edge + phase) % 4 == 0) ? 1 : 8 + phase,
               wait_edges, c);
    cut_count++;

    // Point of the access when rst_n fell. An access taken up to the second
    // axi_clk edge after the fall is in flight.
    if (c.taken == 0) begin
      expected = 0;
    end else if (c.partial) begin
      cut_partial++;
      either = is_write;
    end else if (c.taken_edge <= 2) begin
      cut_taken++;
      if (c.taken > c.fall)
        cut_late++;
      if (c.responses != 1)
        model.error($sformatf("%s: %0d responses, expected one", what, c.responses));
      if (c.offered >= c.fall && c.offer_edge > 4)
        model.error($sformatf("%s: response offered at axi_clk edge %0d after rst_n fell, expected 4 at the latest",
                              what, c.offer_edge));
      if (c.offered > 0 && c.offered < c.fall) begin
        cut_held++;
        if (c.resp != 0)
          model.error($sformatf("%s: response offered before the reset is %0d, expected OKAY", what, c.resp));
      end
      if (c.resp != 0 && c.resp != 2)
        model.error($sformatf("%s: response %0d, expected OKAY or SLVERR", what, c.resp));
      if (c.resp == 2)
        cut_slverr++;
      if (!is_write && c.resp == 0 && c.data !== prior)
        model.error($sformatf("%s: OKAY with %h, expected the value before the reset %h", what, c.data, prior));
      if (!is_write && c.resp == 2 && c.data !== 0)
        model.error($sformatf("%s: SLVERR with read data %h, expected 0", what, c.data));
    end else if (c.taken <= c.rise) begin
      model.error($sformatf("%s: access taken at axi_clk edge %0d of the core reset", what, c.taken_edge));
      either = is_write;
    end else begin
      cut_after++;
      expected = is_write ? value : 0;
      if (c.responses != 1 || c.resp != 0 || (!is_write && c.data !== 0))
        model.error($sformatf("%s: taken after the reset, %0d responses, last %0d data %h; expected one OKAY%s",
                              what, c.responses, c.resp, c.data, pick(is_write, "", " with 0")));
    end

    // The register holds its reset value, or a write taken after the reset
    u_axi.read(CUT_ADDR, data, resp, ok);
    if (!ok || resp != 0)
      model.error($sformatf("%s: read after the reset not answered OKAY", what));
    else if (either) begin
      if (data !== 0 && data !== value)
        model.error($sformatf("%s: register reads %h after the reset, expected 0 or %h", what, data, value));
    end else if (data !== expected)
      model.error($sformatf("%s: register reads %h after the reset, expected %h%s", what, data, expected,
                            pick(data === value, ": the write took effect after the reset", "")));
    model.write_issued(CUT_ADDR, data, 4'hF);
    model.write_done();
    if (trace)
      $display("%s: taken %0t fall %0t release %0t offered %0t (edge %0d) responses %0d resp %0d data %h register %h",
               what, c.taken, c.fall, c.rise, c.offered, c.offer_edge, c.responses, c.resp, c.data, data);
  endtask

  int cut_count;
  int cut_taken;
  int cut_slverr;
  int cut_after;
  int cut_partial;
  int cut_held;
  int cut_late;

  // rst_n falls at every clk edge of an access, in every phase
  task automatic core_reset_sweep();
    cut_t c;

    u_axi.random_delays = 0;
    {cut_count, cut_taken, cut_slverr, cut_after, cut_partial, cut_held, cut_late} = '0;

    for (int is_write = 1; is_write >= 0; is_write--) begin
      int edges;

      // Length of the access in clk edges, from the offer to the response
      cut_access(is_write, 32'h1234_5678, 0, 0, 0, 0, 0, c);
      edges = $rtoi((c.offered - c.start) * 1000.0 / period_ps) + 3;
      $display("AXI %s: response offered %0d clk edges after the access", pick(is_write, "write", "read"), edges - 3);

      // rst_n falls at each clk edge of the access, in each phase
      for (int fall_edge = 1; fall_edge <= edges; fall_edge++)
        for (int phase = 0; phase < 4; phase++)
          cut_trial(is_write, 0, fall_edge, phase, 0);

      // The response waits to be taken
      for (int fall_edge = 8; fall_edge <= edges + 8; fall_edge += 2)
        for (int phase = 0; phase < 4; phase += 2)
          cut_trial(is_write, 0, fall_edge, phase, 6);

      // The access is offered after rst_n falls
      for (int offer_edges = 1; offer_edges <= 3; offer_edges++)
        for (int fall_edge = 1; fall_edge <= 2; fall_edge++)
          for (int phase = 0; phase < 4; phase++)
            cut_trial(is_write, offer_edges, fall_edge, phase, 0);
    end
    $display("AXI accesses cut by a core reset: %0d; in flight %0d (taken after the fall %0d, SLVERR %0d, response offered before the fall %0d); taken after the reset %0d; partly taken %0d",
             cut_count, cut_taken, cut_late, cut_slverr, cut_held, cut_after, cut_partial);
    if (cut_after == 0 || cut_slverr == 0 || cut_held == 0 || cut_taken - cut_slverr - cut_held == 0)
      model.error("core reset sweep missed a point of the access");
    u_axi.random_delays = 1;
  endtask

  // -------------------------------------------------------------------------
  // Test: AXI domain reset alone
  // -------------------------------------------------------------------------

  // A write and a read of one register offered at the same edge: the write goes first
  task automatic write_read_together(int addr, bit [31:0] data);
    bit        b_taken = 0;
    bit        r_taken = 0;
    bit [31:0] read_data = 0;
    @(posedge axi_clk);
    at_negedge();
    model.write_issued(addr, data, 4'hF);
    u_axi.awaddr  = 12'(addr);
    u_axi.wdata   = data;
    u_axi.wstrb   = 4'hF;
    u_axi.araddr  = 12'(addr);
    u_axi.awvalid = 1;
    u_axi.wvalid  = 1;
    u_axi.arvalid = 1;
    u_axi.bready  = 1;
    u_axi.rready  = 1;
    for (int k = 0; k < 200 && !(b_taken && r_taken); k++) begin
      @(posedge axi_clk);
      #1ps;
      if (u_axi.aw_done)
        u_axi.awvalid = 0;
      if (u_axi.w_done)
        u_axi.wvalid = 0;
      if (u_axi.ar_done)
        u_axi.arvalid = 0;
      if (u_axi.b_done)
        b_taken = 1;
      if (u_axi.r_done) begin
        r_taken   = 1;
        read_data = u_axi.r_taken_data;
      end
    end
    at_negedge();
    {u_axi.awvalid, u_axi.wvalid, u_axi.arvalid, u_axi.bready, u_axi.rready} = '0;
    model.write_done();
    if (!b_taken || !r_taken)
      model.error("write and read offered together: not both answered");
    else if (read_data !== data)
      model.error($sformatf("write and read of %h offered together: read %h, expected the written %h",
                            addr, read_data, data));
  endtask

  // axi_rst_n falls while the readies of an offered access are up, after_ps
  // after the axi_clk edge that raised them, and is held over four axi_clk
  // edges. A write that was cut may or may not have landed.
  task automatic reset_with_readies_up(bit is_write, int after_ps);
    bit [31:0] old_value;
    bit [31:0] value = 32'hD000_0000 + (after_ps << 1) + is_write;
    bit [31:0] data;
    bit [1:0]  resp;
    bit        ok;
    bit        up = 0;
    string     what = $sformatf("AXI %s, axi_rst_n %0d ps after the readies rose", pick(is_write, "write", "read"),
                                after_ps);

    u_axi.read(CUT_ADDR, old_value, resp, ok);
    @(posedge axi_clk);
    at_negedge();
    offer_access(is_write, value, 0);

    // Readies up
    for (int k = 0; k < 8 && !up; k++) begin
      @(posedge axi_clk);
      #1ps;
      if (u_axi.aw_done || u_axi.w_done || u_axi.ar_done)
        model.error($sformatf("%s: taken at the edge that raised the readies", what));
      up = is_write ? (axi_awready === 1'b1 && axi_wready === 1'b1) : axi_arready === 1'b1;
    end
    if (!up)
      model.error($sformatf("%s: readies not up within 8 axi_clk edges of the offer", what));

    // Reset while they are up. The check at once is left out when it would
    // fall on the edge itself.
    #((after_ps - 1) * 1ps);
    axi_rst_n = 0;
    fork
      begin
        @(posedge axi_clk);
        #1ps;
        if (u_axi.aw_ready_now || u_axi.w_ready_now || u_axi.ar_ready_now)
          model.error($sformatf("%s: ready high at the first axi_clk edge after the fall: aw %b w %b ar %b", what,
                                u_axi.aw_ready_now, u_axi.w_ready_now, u_axi.ar_ready_now));
      end
      if (after_ps + 1 < 2 * period_ps) begin
        #1ps;
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0
            || axi_rvalid !== 1'b0)
          model.error($sformatf("%s: AXI outputs not low at once: aw %b w %b ar %b b %b r %b", what,
                                axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
    join
    at_negedge();
    {u_axi.awvalid, u_axi.wvalid, u_axi.arvalid} = '0;
    u_axi.bready = 1;
    u_axi.rready = 1;
    repeat (3)
      @(posedge axi_clk);
    at_negedge();
    axi_rst_n = 1;

    // No response to the dropped access
    repeat (12) begin
      @(posedge axi_clk);
      #1ps;
      if (u_axi.b_valid_now || u_axi.r_valid_now)
        model.error($sformatf("%s: response after the reset to an access it dropped", what));
    end
    at_negedge();
    {u_axi.bready, u_axi.rready} = '0;

    u_axi.read(CUT_ADDR, data, resp, ok);
    if (!ok || resp != 0)
      model.error($sformatf("%s: read after the reset not answered OKAY", what));
    else if (data !== old_value && !(is_write && data === value))
      model.error($sformatf("%s: register reads %h after the reset, expected %h%s", what, data, old_value,
                            pick(is_write, $sformatf(" or %h", value), "")));
    model.write_issued(CUT_ADDR, data, 4'hF);
    model.write_done();
    $display("%s: no transfer and no response, register %h", what, data);
  endtask

  task automatic test_axi_reset();
    bit [31:0] data;
    bit [31:0] old_value;
    bit [1:0]  resp;
    bit        ok;
    int        release_edge;

    setup_ranges();
    u_seg_ready.percent = 80;

    // Register map
    reg_write('h000, 32'hFFFF_FFFF);
    reg_read('h000, data);
    reg_write('h000, 32'h0000_0000, 4'h2);
    reg_read('h000, data);
    reg_write('h004, 32'hFFFF_FFFF);
    read_status(data);
    reg_read('h008, data);
    reg_write('h1F0, 32'hFFFF_FFFF);
    reg_write('h1FC, 32'hFFFF_FFFF);
    reg_read('h1FC, data);
    reg_write('h1F8, 32'h1234_5678, 4'b0101);
    reg_read('h1F8, data);
    reg_write('h010, 32'h1);
    reg_read('h010, data);
    reg_read('h200, data);
    reg_read('hFFC, data);
    reg_read('h1F3, data);
    reg_write('h1FC, 32'h0);
    write_read_together('h1E8, 32'h600D_F00D);
    write_read_together('h1E8, 32'h0BAD_CAFE);
    reg_read('h1E8, data);

    for (int round = 0; round < 4; round++) begin
      // Core traffic through the AXI reset
      for (int k = 0; k < 30; k++)
        send(stim.random_desc(20));

      // Cut a write to an unused entry, which may or may not land
      u_axi.read('h1F8, old_value, resp, ok);
      fork
        begin
          model.write_issued('h1F8, 32'hC0DE_0000 + round, 4'hF);
          u_axi.write('h1F8, 32'hC0DE_0000 + round, 4'hF, resp, ok);
        end
        begin
          cycles(2 + round * 3);
          assert_axi_reset(200 + 150 * round);
        end
      join
      if (ok)
        model.write_done();
      cycles(10);

      // An access offered during the reset is taken once it ends
      at_negedge();
      u_axi.awaddr  = 12'h1F4;
      u_axi.wdata   = 32'h0000_0100 + round;
      u_axi.wstrb   = 4'hF;
      u_axi.awvalid = 1;
      u_axi.wvalid  = 1;
      cycles(4);
      @(posedge axi_clk);
      #(period_ps * 1ps / 2);
      axi_rst_n    = 1;
      release_edge = u_axi.edge_count;
      while ((u_axi.awvalid || u_axi.wvalid) && u_axi.edge_count - release_edge < 8) begin
        @(posedge axi_clk);
        #1ps;
        if (u_axi.aw_done)
          u_axi.awvalid = 0;
        if (u_axi.w_done)
          u_axi.wvalid = 0;
      end
      if (u_axi.awvalid || u_axi.wvalid)
        model.error("write offered during the AXI reset not taken within 8 axi_clk edges");
      u_axi.awvalid = 0;
      u_axi.wvalid  = 0;
      model.write_issued('h1F4, 32'h0000_0100 + round, 4'hF);
      u_axi.bready  = 1;
      do begin
        @(posedge axi_clk);
        #1ps;
      end while (!u_axi.b_done && u_axi.edge_count - release_edge < 100);
      at_negedge();
      u_axi.bready = 0;
      if (!u_axi.b_done)
        model.error("no response to the write taken after the AXI reset");
      model.write_done();
      reg_read('h1F4, data);

      // The cut write: old or new value
      u_axi.read('h1F8, data, resp, ok);
      if (data != old_value && data != 32'hC0DE_0000 + round)
        model.error($sformatf("entry 15 offset reads %h after a cut write, expected %h or %h", data, old_value, 32'hC0DE_0000 + round));
      model.write_issued('h1F8, data, 4'hF);
      model.write_done();
      drain();
    end

    // A read offered during the reset
    fork
      begin
        for (int k = 0; k < 20; k++)
          send(stim.random_desc(20));
        drain();
      end
      begin
        assert_axi_reset(300);
        cycles(3);
        at_negedge();
        u_axi.araddr  = 12'h104;
        u_axi.arvalid = 1;
        cycles(4);
        @(posedge axi_clk);
        #(period_ps * 1ps / 2);
        axi_rst_n    = 1;
        release_edge = u_axi.edge_count;
        do begin
          @(posedge axi_clk);
          #1ps;
        end while (!u_axi.ar_done && u_axi.edge_count - release_edge < 8);
        if (!u_axi.ar_done)
          model.error("read offered during the AXI reset not taken within 8 axi_clk edges");
        at_negedge();
        u_axi.arvalid = 0;
        u_axi.rready  = 1;
        do begin
          @(posedge axi_clk);
          #1ps;
        end while (!u_axi.r_done && u_axi.edge_count - release_edge < 100);
        at_negedge();
        u_axi.rready = 0;
        if (!u_axi.r_done || u_axi.r_taken_data !== 32'h0000_001F)
          model.error($sformatf("read taken after the AXI reset returned %h", u_axi.r_taken_data));
      end
    join

    // Readies up when axi_rst_n falls, from just after they rise to just
    // before the edge that would take the access, with core traffic
    for (int k = 0; k < 20; k++)
      send(stim.random_desc(20));
    for (int is_write = 1; is_write >= 0; is_write--) begin
      reset_with_readies_up(is_write, 1);
      reset_with_readies_up(is_write, period_ps);
      reset_with_readies_up(is_write, 2 * period_ps - 1);
    end
    drain();
  endtask

  // -------------------------------------------------------------------------
  // Test: directed latency and throughput
  // -------------------------------------------------------------------------

  task automatic expect_latency(string what, vtu_ref_op op, int limit);
    int latency = op.first_seg_edge - op.accept_edge;
    if (op.first_seg_edge < 0 || latency > limit)
      model.error($sformatf("%s: first segment at edge %0d, expected %0d at the latest", what, latency, limit));
    else
      $display("%s: first segment at edge %0d", what, latency);
  endtask

  // Edges between the first segments of two operations
  task automatic expect_spacing(string what, vtu_ref_op first, vtu_ref_op second, int limit);
    int spacing = second.first_seg_edge - first.first_seg_edge;
    if (second.accept_edge >= first.first_seg_edge)
      model.error($sformatf("%s: next operation accepted too late to measure", what));
    else if (spacing > limit)
      model.error($sformatf("%s: %0d cycles, expected %0d", what, spacing, limit));
    else
      $display("%s: %0d cycles (limit %0d)", what, spacing, limit);
  endtask

  // Three operations back to back on an empty pipeline
  task automatic send_pair(desc_t first, desc_t second, desc_t third, output vtu_ref_op a, output vtu_ref_op b);
    bit [7:0] tag = next_tag;
    drain(6);
    send(first);
    send(second);
    send(third);
    wait_done();
    a = accepted_op[tag];
    b = accepted_op[8'(tag + 1)];
  endtask

  // A strided operation followed by two regular ones, spaced by its groups
  task automatic expect_group_rate(string what, desc_t d);
    vtu_ref_op a;
    vtu_ref_op b;
    send_pair(d, stim.make_desc(0, 1, VA_WORK + 48'h8_0000, 48'd800, 64, 0, 3),
              stim.make_desc(1, 1, VA_WORK + 48'h9_0000, 48'd800, 64, 0, 3), a, b);
    if (!a.groups_ok)
      model.error($sformatf("%s: a group touches more than two new pages", what));
    expect_spacing(what, a, b, a.cycles_expected);
  endtask

  function automatic int group_cycles(vtu_ref_op op);
    return (op.desc.vl - op.desc.vstart + LANES - 1) / LANES;
  endfunction

  // A's third run of its last group waits in the spill as B's first two
  // runs arrive, and both operations still take one cycle a group
  task automatic expect_spill_pair(string what, int variant);
    desc_t     first;
    desc_t     second;
    vtu_ref_op a;
    vtu_ref_op b;
    bit [7:0]  tag = next_tag;

    stim.spill_pair(variant, VA_WORK + 48'hA_0000, LANES, first, second);
    clear_log();
    log_segments = 1;
    send_pair(first, second, stim.make_desc(0, 1, VA_WORK + 48'hC_0000, 48'd800, 64, 0, 3), a, b);
    log_segments = 0;
    if (a.last_group_pages != 3 || !a.groups_ok || !a.all_range_hit || !b.overlapping || !b.all_range_hit)
      model.error($sformatf("%s: A's last group touches %0d pages (groups ok %0d), B overlapping %0d: not the spill case",
                            what, a.last_group_pages, a.groups_ok, b.overlapping));
    expect_spacing({what, ", A to B"}, a, b, group_cycles(a));
    expect_spacing({what, ", B to the next"}, b, accepted_op[8'(tag + 2)], group_cycles(b));
    foreach (log_tag[k])
      if (log_tag[k] == a.desc.tag || log_tag[k] == b.desc.tag)
        $display("  edge %0d  %s  elements %0d..%0d  pa %h  head %0d  tail %0d", log_edge[k] - a.first_seg_edge,
                 pick(log_tag[k] == a.desc.tag, "A", "B"), log_first[k], log_last[k], log_pa[k], log_head[k],
                 log_tail[k]);
  endtask

  function automatic void clear_log();
    log_tag.delete();
    log_edge.delete();
    log_first.delete();
    log_pa.delete();
    log_last.delete();
    log_head.delete();
    log_tail.delete();
  endfunction

  // Print the segments of one operation; the model checks them
  task automatic show_segments(string what, desc_t d);
    vtu_ref_op op;
    clear_log();
    log_segments = 1;
    send_isolated(d, op);
    log_segments = 0;
    $display("%s: %0d segments", what, op.segments);
    foreach (log_tag[k])
      if (log_tag[k] == op.desc.tag)
        $display("  edge %0d  elements %0d..%0d  pa %h  head %0d  tail %0d", log_edge[k] - op.accept_edge,
                 log_first[k], log_last[k], log_pa[k], log_head[k], log_tail[k]);
  endtask

  // Latency check with the operation's segments listed by edge
  task automatic expect_first_segment(string what, desc_t d, int limit);
    vtu_ref_op op;
    clear_log();
    log_segments = 1;
    send_isolated(d, op);
    log_segments = 0;
    expect_latency(what, op, limit);
    foreach (log_tag[k])
      if (log_tag[k] == op.desc.tag)
        $display("  edge %0d  elements %0d..%0d  pa %h", log_edge[k] - op.accept_edge, log_first[k], log_last[k],
                 log_pa[k]);
  endtask

  task automatic test_directed();
    vtu_ref_op op;
    vtu_ref_op a;
    vtu_ref_op b;
    int        count;
    int        value;
    int        edge_20 = -1;

    setup_ranges();
    model.keep_history   = 1;
    u_seg_ready.percent  = 100;
    u_trim_ready.percent = 100;
    u_walker.latency_min = 3;
    u_walker.latency_max = 3;

    // Latency on a range hit
    send_isolated(stim.make_desc(0, 1, VA_WORK, 48'd800, 256, 0, 3), op);
    expect_latency("strided, range hit", op, 12);
    send_isolated(stim.make_desc(1, 0, VA_WORK + 48'h123, 0, 100, 0, 1), op);
    expect_latency("unit-stride, range hit", op, 12);
    send_isolated(stim.make_desc(0, 1, VA_RANGE0 + 48'h8, 48'd0, 5, 0, 3), op);
    expect_latency("stride 0, range hit", op, 12);

    // Element 0 on a translated page, elements 1 and 2 on the next page,
    // which is walked. The walker answers 40 cycles after each request, so a
    // first segment that waits for the walk misses the limit by far.
    u_walker.latency_min = 39;
    u_walker.latency_max = 39;
    expect_first_segment("stride 0x808 from range page 0x1F onto walked page 0x20",
                         stim.make_desc(0, 1, 48'h1_F800, 48'h808, 3, 0, 3, 0, 0, 1, 0, 0, 1), 12);
    model.set_pte(16'd1, 36'h5_5591, stim.make_pte(stim.walk_ppn(36'h5_5591, 1), 1, 1, 0, 1));
    model.set_pte(16'd1, 36'h5_5592, stim.make_pte(stim.walk_ppn(36'h5_5592, 1), 1, 1, 0, 1));
    send_isolated(stim.make_desc(0, 1, 48'h5559_1800, 48'h808, 1, 0, 3, 0, 0, 1, 0, 0, 1), op);
    expect_first_segment("stride 0x808 from page TLB page 0x55591 onto walked page 0x55592",
                         stim.make_desc(0, 1, 48'h5559_1800, 48'h808, 3, 0, 3, 0, 0, 1, 0, 0, 1), 15);
    expect_walks("page 0x55591 filled before the operation", 36'h5_5591, 1, 1);
    expect_walks("page 0x55592 walked behind element 0", 36'h5_5592, 1, 1);
    u_walker.latency_min = 3;
    u_walker.latency_max = 3;

    // Range-hit page ahead of a page TLB page in one group
    send(stim.make_desc(0, 0, 48'h2_0000, 0, 64, 0, 2, 0, 0, 1));
    drain();
    log_segments = 1;
    send_isolated(stim.make_desc(0, 0, 48'h1_FE00, 0, 256, 0, 2, 0, 0, 1), op);
    log_segments = 0;
    expect_latency("unit-stride from 0x1FE00, page 0x1F on a range hit", op, 12);
    foreach (log_tag[k])
      if (log_tag[k] == op.desc.tag && log_pa[k][51:12] == stim.walk_ppn(36'h20, 1) && edge_20 < 0)
        edge_20 = log_edge[k] - op.accept_edge;
    if (edge_20 < 0 || edge_20 > 15)
      model.error($sformatf("unit-stride from 0x1FE00: page 0x20 segment at edge %0d, expected 15 at the latest", edge_20));
    else
      $display("unit-stride from 0x1FE00: page 0x20 segment at edge %0d", edge_20);

    // Elements split at each boundary from page 0x1D to 0x20, the last page a page TLB hit
    for (int nf = 1; nf < 8; nf = 2 * nf + 1) begin
      send_isolated(stim.make_desc(0, 1, 48'h1_DFF8, 48'd4096, 3, 0, 3, nf, 0, 1), op);
      send_isolated(stim.make_desc(1, 1, 48'h1_E004 - 48'(8 * nf + 8), 48'd4096, 3, 0, 3, nf, 0, 1), op);
    end

    // Operations wholly on page TLB hits
    send(stim.make_desc(0, 1, VA_CLEAN, 48'd512, 256, 0, 3));
    send(stim.make_desc(0, 0, VA_CLEAN + 48'h2_0000, 0, 256, 0, 3, 3));
    drain();
    send_isolated(stim.make_desc(0, 1, VA_CLEAN, 48'd512, 256, 0, 3), op);
    expect_latency("strided, page TLB hit", op, 15);
    send_isolated(stim.make_desc(0, 0, VA_CLEAN + 48'h2_0FFC, 0, 64, 0, 3), op);
    expect_latency("unit-stride, first element split over two page TLB pages", op, 15);
    send_pair(stim.make_desc(0, 1, VA_CLEAN, 48'd512, 256, 0, 3),
              stim.make_desc(1, 1, VA_CLEAN + 48'h8, 48'd512, 256, 0, 3),
              stim.make_desc(0, 1, VA_CLEAN + 48'h10, 48'd512, 256, 0, 3), a, b);
    expect_spacing("stride 512 on page TLB hits", a, b, a.cycles_expected);
    send_pair(stim.make_desc(0, 0, VA_CLEAN + 48'h2_0000, 0, 256, 0, 3, 3),
              stim.make_desc(0, 0, VA_CLEAN + 48'h2_0000, 0, 256, 0, 3, 3),
              stim.make_desc(0, 0, VA_CLEAN + 48'h2_0000, 0, 256, 0, 3, 3), a, b);
    expect_spacing("unit-stride 8 KB on page TLB hits", a, b, a.cycles_expected);
    // First pages on range hits, later ones on page TLB hits: one hold of three cycles
    send_pair(stim.make_desc(0, 1, VA_CLEAN - 48'h1_0000, 48'd512, 256, 0, 3),
              stim.make_desc(0, 1, VA_CLEAN - 48'h1_0000, 48'd512, 256, 0, 3),
              stim.make_desc(0, 1, VA_WORK, 48'd512, 64, 0, 3), a, b);
    expect_spacing("stride 512 from range hits into page TLB hits", a, b, a.cycles_expected + 3);

    // Throughput on range hits, groups of three segments among them
    send_pair(stim.make_desc(0, 1, VA_WORK, 48'd800, 256, 0, 3),
              stim.make_desc(0, 1, VA_WORK + 48'h10_0000, 48'd1016, 256, 0, 3),
              stim.make_desc(0, 0, VA_WORK + 48'h20_0000, 0, 256, 0, 3, 7), a, b);
    expect_spacing("stride 800", a, b, a.cycles_expected);
    send_pair(stim.make_desc(0, 1, VA_WORK + 48'h10_0000, 48'd1016, 256, 0, 3),
              stim.make_desc(0, 1, VA_WORK, 48'd800, 256, 0, 3),
              stim.make_desc(0, 1, VA_WORK, 48'd8, 256, 0, 3), a, b);
    expect_spacing("stride 1016", a, b, a.cycles_expected);
    send_pair(stim.make_desc(0, 0, VA_WORK + 48'h20_0000, 0, 256, 0, 3, 7),
              stim.make_desc(0, 1, VA_WORK, 48'd8, 256, 0, 3),
              stim.make_desc(0, 0, VA_WORK + 48'h30_0800, 0, 256, 0, 3, 1), a, b);
    expect_spacing("unit-stride 16 KB", a, b, a.cycles_expected);

    // Overlapping strides
    send_pair(stim.make_desc(0, 1, VA_RANGE0 + 48'h0FF8, 48'd1, 16, 0, 3),
              stim.make_desc(0, 1, VA_RANGE0 + 48'h0FF0, 48'd0, 16, 0, 3),
              stim.make_desc(0, 1, VA_RANGE0 + 48'h2004, -48'd3, 16, 0, 2), a, b);
    expect_spacing("stride 1 across a page", a, b, a.cycles_expected);

    // Every stride at one group a cycle
    expect_group_rate("stride 0, eew 8, one page", stim.make_desc(0, 1, VA_WORK + 48'h100, 48'd0, 256, 0, 3));
    expect_group_rate("stride 0, element split at a page end", stim.make_desc(1, 1, VA_WORK + 48'h1FFC, 48'd0, 256, 0, 3));
    expect_group_rate("stride 0, segment of 32 bytes split", stim.make_desc(0, 1, VA_WORK + 48'h1FF0, 48'd0, 100, 3, 3, 3));
    expect_group_rate("stride 1, eew 8, across a page end", stim.make_desc(0, 1, VA_WORK + 48'h2F80, 48'd1, 256, 0, 3));
    expect_group_rate("segment load, stride 8 below 16 bytes", stim.make_desc(0, 1, VA_WORK + 48'h3C10, 48'd8, 256, 0, 2, 3));
    expect_group_rate("stride -64, split elements", stim.make_desc(0, 1, VA_WORK + 48'h4_0FFC, -48'd64, 256, 0, 3));
    expect_group_rate("stride -8, eew 8, base unaligned", stim.make_desc(1, 1, VA_WORK + 48'h5_0004, -48'd8, 256, 0, 3));
    expect_group_rate("stride -3, eew 4, across a page end", stim.make_desc(0, 1, VA_WORK + 48'h6_0100, -48'd3, 256, 0, 2));
    expect_group_rate("stride -40, 64-byte segments", stim.make_desc(0, 1, VA_WORK + 48'h7_0FE4, -48'd40, 256, 0, 3, 7));

    // Stride 600 with 64-byte segments from page offset 0x600, vl 22: group 1
    // holds element 11 split over pages 1 and 2 and a new page 3 from element 18
    expect_spill_pair("spill, B stride 0 split at a page end", 0);
    expect_spill_pair("spill, B stride 1 across a page end", 1);
    expect_spill_pair("spill, B stride 0 of LANES elements", 2);

    // The same stride from page offset 0xD20, vl 16: elements 2 and 8 bring
    // pages 1 and 2 into group 0, which is cut after element 7, so A takes
    // three cycles (0..7, 8..10, 11..15)
    begin
      bit [7:0] tag = next_tag;
      send_pair(stim.make_desc(0, 1, VA_WORK + 48'hB_0D20, 48'd600, 16, 0, 3, 7),
                stim.make_desc(0, 1, VA_WORK + 48'hB_5FFC, 48'd0, 16, 0, 3),
                stim.make_desc(0, 1, VA_WORK + 48'hC_0000, 48'd800, 64, 0, 3), a, b);
      if (a.cycles_expected != 3)
        model.error($sformatf("stride 600 from 0xD20: model counts %0d cycles, worked out 3", a.cycles_expected));
      expect_spacing("stride 600 from 0xD20, group 0 in two sub-groups", a, b, 3);
      expect_spacing("stride 0 from 0x5FFC behind it, to the next", b, accepted_op[8'(tag + 2)], group_cycles(b));
    end

    // The example of the segment rules, and its mirror with a negative stride
    model.set_pte(16'd1, 36'h1, stim.make_pte(stim.walk_ppn(36'h1, 1), 1, 1, 0, 1));
    model.set_pte(16'd1, 36'h2, stim.make_pte(stim.walk_ppn(36'h2, 1), 1, 1, 0, 1));
    show_segments("stride 1 from 0x1FFA", stim.make_desc(0, 1, 48'h1FFA, 48'd1, 16, 0, 3));
    show_segments("stride -1 from 0x2002", stim.make_desc(0, 1, 48'h2002, -48'd1, 16, 0, 3));
    show_segments("stride -64 from 0x2_0FFC", stim.make_desc(0, 1, VA_WORK + 48'h2_0FFC, -48'd64, 80, 60, 3));

    // Sub-groups at the top of the VA space. Every element brings a new page,
    // so group 0 leaves in sub-groups of two new pages, and every sub-group
    // after the first looks up its pages from the held copy of the group. VA
    // bits 47 to 20 are all set there.
    show_segments("stride 4096 from the top entry", stim.make_desc(0, 1, VA_TOP + 48'h1_0000, 48'd4096, 16, 0, 3));
    show_segments("stride -4096, split elements, from the top entry",
                  stim.make_desc(1, 1, VA_TOP + 48'hF_0FFC, -48'd4096, 16, 0, 3));

    // Same-bank pages of the first two elements, both in the page TLB
    send(stim.make_desc(0, 1, VA_CLEAN + 48'h4_0000, 48'd8192, 16, 0, 3));
    drain();
    send_isolated(stim.make_desc(0, 1, VA_CLEAN + 48'h4_0000, 48'd8192, 16, 0, 3), op);
    expect_latency("stride 8192, first pages in one page TLB bank", op, 15);

    // CTRL has no function in this stepping
    reg_write('h000, 32'h0000_00FF);
    send_isolated(stim.make_desc(0, 1, VA_WORK, 48'd800, 64, 0, 3), op);
    expect_latency("strided, range hit, CTRL all ones", op, 12);
    reg_write('h000, 32'h0);

    // Empty operations
    send(stim.make_desc(0, 0, VA_RANGE0, 0, 0, 0, 3));
    send(stim.make_desc(0, 1, VA_RANGE0, 48'd64, 10, 10, 3));
    send(stim.make_desc(0, 1, VA_RANGE0, 48'd64, 10, 200, 3));
    drain();

    value = model.extra_figure(0, count);
    if (count > 0 && value > 0)
      model.error($sformatf("strided pairs: %0d extra cycles over %0d pairs", value, count));
    value = model.extra_figure(1, count);
    if (count > 0 && value > 0)
      model.error($sformatf("unit-stride pairs: %0d extra cycles over %0d pairs", value, count));
  endtask

  // -------------------------------------------------------------------------
  // Test: random mix
  // -------------------------------------------------------------------------

  task automatic test_random();
    setup_ranges();
    for (int phase = 0; phase < 4; phase++) begin
      u_seg_ready.percent    = 40 + $urandom_range(60);
      u_trim_ready.percent   = 20 + $urandom_range(80);
      u_walker.latency_min   = $urandom_range(4);
      u_walker.latency_max   = u_walker.latency_min + $urandom_range(20);
      u_walker.ready_percent = 30 + $urandom_range(70);
      desc_gap_percent       = $urandom_range(30);
      for (int k = 0; k < 50; k++) begin
        send(stim.random_desc(15));
        if ($urandom_range(19) == 0)
          u_walker.inject_stale(36'h800 + 36'($urandom_range(255)), 16'(1 + $urandom_range(2)),
                                stim.make_pte(40'hBAD00 + 40'(k), 1, 1, 1, 1, $urandom_range(1)));
      end
      if (phase == 2)
        fork
          flush_all();
        join_none
      drain();
    end
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  function automatic void print_summary();
    $display("Operations %0d accepted, %0d finished; segments %0d (%0d empty); reports %0d; walks %0d; stale responses %0d",
             model.ops_accepted, model.ops_completed, model.segments_seen, model.empty_segments,
             model.reports_seen, u_walker.requests, u_walker.stale_sent);
    $display("FIGURE cycles %0d", edge_count);
  endfunction

  function automatic void abort_run();
    finished = 1;
    print_summary();
    $display("%0d errors", model.error_count);
    $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic finish_run();
    finished = 1;
    cycles(20);
    if (model.pending.size() > 0)
      model.error($sformatf("%0d operations outstanding at the end", model.pending.size()));
    if (seg_valid !== 2'b00 || trim_valid !== 1'b0)
      model.error("segment or report left valid at the end");
    print_summary();
    if (model.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", model.error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("Test %s, seed %0d, clock period %0d ps", test_name, seed, period_ps);
    #1ps;
    setup_page_table();
    power_on_reset();

    case (test_name)
      "workload":     test_workload();
      "walks":        test_walks();
      "fof":          test_fof();
      "flush":        test_flush();
      "backpressure": test_backpressure();
      "range_write":  test_range_write();
      "core_reset":   test_core_reset();
      "axi_reset":    test_axi_reset();
      "directed":     test_directed();
      "random":       test_random();
      default:        model.error($sformatf("unknown test %s", test_name));
    endcase
    drain();
    if (!finished)
      finish_run();
  end

  // At most two segments leave in a cycle, and slot 1 only with slot 0
  always @(posedge clk)
    if (rst_n === 1'b1 && reset_seen)
      assert (seg_valid !== 2'b10)
        else $error("segment slot 1 valid without slot 0");

endmodule
