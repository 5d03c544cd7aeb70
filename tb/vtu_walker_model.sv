// ---------------------------------------------------------------------------
// vtu_walker_model.sv    Page walker model for the testbench
// ---------------------------------------------------------------------------

module vtu_walker_model
  import vtu_tb_pkg::*;
  import vtu_ref_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [35:0] req_vpn,
  input  logic [15:0] req_asid,

  output logic        resp_valid,
  output logic [35:0] resp_vpn,
  output logic [15:0] resp_asid,
  output logic [39:0] resp_ppn,
  output logic        resp_r,
  output logic        resp_w,
  output logic        resp_x,
  output logic        resp_u,
  output logic        resp_g,
  output logic        resp_device,
  output logic        resp_fault,
  output logic        idle
);

  vtu_ref_model model;

  // -------------------------------------------------------------------------
  // Settings
  // -------------------------------------------------------------------------

  int ready_percent;
  int latency_min;
  int latency_max;
  bit hold;

  // -------------------------------------------------------------------------
  // State
  // -------------------------------------------------------------------------

  bit        busy;
  bit [35:0] walk_vpn;
  bit [15:0] walk_asid;
  pte_t      walk_pte;
  int        walk_due;
  int        edge_count;
  int        requests;
  int        stale_sent;
  bit        idle_seen;
  bit        presenting;
  bit [51:0] request_log[$];

  // Responses that match no walk in flight. They are sent only while another
  // walk is in flight, so that none can meet a request for its own page.
  bit [35:0] stale_vpn[$];
  bit [15:0] stale_asid[$];
  pte_t      stale_pte[$];

  initial begin
    ready_percent = 100;
    latency_min   = 3;
    latency_max   = 10;
    hold          = 0;
    busy          = 0;
    walk_vpn      = 0;
    walk_asid     = 0;
    walk_pte      = '{default: 0};
    walk_due      = 0;
    edge_count    = 0;
    requests      = 0;
    stale_sent    = 0;
    idle_seen     = 0;
    presenting    = 0;
    req_ready     = 0;
    resp_valid    = 0;
    resp_vpn      = 0;
    resp_asid     = 0;
    resp_ppn      = 0;
    {resp_r, resp_w, resp_x, resp_u, resp_g, resp_device, resp_fault} = '0;
    idle          = 1;
  end

  function automatic int pick(int low, int high);
    return (high <= low) ? low : low + int'($urandom_range(high - low));
  endfunction

  function automatic void inject_stale(bit [35:0] vpn, bit [15:0] asid, pte_t pte);
    stale_vpn.push_back(vpn);
    stale_asid.push_back(asid);
    stale_pte.push_back(pte);
  endfunction

  function automatic int requests_for(bit [35:0] vpn, bit [15:0] asid);
    int n = 0;
    foreach (request_log[k])
      if (request_log[k] == {asid, vpn})
        n++;
    return n;
  endfunction

  // -------------------------------------------------------------------------
  // Sample at the rising edge
  // -------------------------------------------------------------------------

  always @(posedge clk) begin
    edge_count++;

    // A response presented in this cycle arrives now
    if (presenting && resp_valid === 1'b1)
      if (busy && resp_vpn == walk_vpn && resp_asid == walk_asid) begin
        busy = 0;
        model.walk_answered();
      end

    if (rst_n !== 1'b1) begin
      idle_seen = 0;
    end else begin
      if (req_valid === 1'b1 && req_ready === 1'b1) begin
        if (!idle_seen)
          model.error($sformatf("walk request for vpn %h asid %0d before ptw_idle was seen after reset", req_vpn, req_asid));
        if (busy)
          model.error($sformatf("walk request for vpn %h asid %0d while the walk of vpn %h is outstanding",
                                req_vpn, req_asid, walk_vpn));
        busy      = 1;
        walk_vpn  = req_vpn;
        walk_asid = req_asid;
        walk_pte  = model.walk(req_vpn, req_asid);
        walk_due  = edge_count + pick(latency_min, latency_max);
        requests++;
        model.walk_requested(req_vpn, req_asid);
        request_log.push_back({req_asid, req_vpn});
      end
      if (idle === 1'b1)
        idle_seen = 1;
    end
  end

  // -------------------------------------------------------------------------
  // Drive after the falling edge
  // -------------------------------------------------------------------------

  always @(negedge clk) begin
    presenting = 0;
    resp_valid <= 0;

    if (busy && !hold && edge_count >= walk_due) begin
      presenting = 1;
      resp_valid  <= 1;
      resp_vpn    <= walk_vpn;
      resp_asid   <= walk_asid;
      resp_ppn    <= walk_pte.fault ? 40'h0 : walk_pte.ppn;
      resp_r      <= walk_pte.r;
      resp_w      <= walk_pte.w;
      resp_x      <= walk_pte.x;
      resp_u      <= walk_pte.u;
      resp_g      <= walk_pte.g;
      resp_device <= walk_pte.device;
      resp_fault  <= walk_pte.fault;
    end else if (busy && stale_vpn.size() > 0 && {stale_asid[0], stale_vpn[0]} != {walk_asid, walk_vpn}
                 && $urandom_range(3) == 0) begin
      pte_t pte;
      pte        = stale_pte.pop_front();
      presenting = 1;
      resp_valid  <= 1;
      resp_vpn    <= stale_vpn.pop_front();
      resp_asid   <= stale_asid.pop_front();
      resp_ppn    <= pte.ppn;
      resp_r      <= pte.r;
      resp_w      <= pte.w;
      resp_x      <= pte.x;
      resp_u      <= pte.u;
      resp_g      <= pte.g;
      resp_device <= pte.device;
      resp_fault  <= pte.fault;
      stale_sent++;
    end

    req_ready <= (int'($urandom_range(99)) < ready_percent);
    idle      <= !busy && !presenting && stale_vpn.size() == 0;
  end

endmodule
