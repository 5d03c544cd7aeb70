// ---------------------------------------------------------------------------
// vtu_walker_if.sv    Page walker requests, responses and fills
// ---------------------------------------------------------------------------

module vtu_walker_if
  import vtu_front_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_now,

  // Walk wanted by the page TLB path, held until done
  input  logic          walk_want,
  input  logic [35:0]   walk_vpn,
  input  logic [15:0]   walk_asid,
  output logic          walk_done,
  output xlate_t        walk_result,

  // Flushes
  input  logic          flush_all,
  input  logic          flush_asid_start,
  input  logic          flush_busy,

  // Fill of the page TLB
  output logic          fill_valid,
  output logic [35:0]   fill_vpn,
  output logic [15:0]   fill_asid,
  output logic          fill_g,
  output logic [39:0]   fill_ppn,
  output logic          fill_r,
  output logic          fill_w,
  output logic          fill_x,
  output logic          fill_u,
  output logic          fill_device,

  // Walker port
  output logic          ptw_req_valid,
  input  logic          ptw_req_ready,
  output logic [35:0]   ptw_req_vpn,
  output logic [15:0]   ptw_req_asid,
  input  logic          ptw_resp_valid,
  input  logic [35:0]   ptw_resp_vpn,
  input  logic [15:0]   ptw_resp_asid,
  input  logic [39:0]   ptw_resp_ppn,
  input  logic          ptw_resp_r,
  input  logic          ptw_resp_w,
  input  logic          ptw_resp_x,
  input  logic          ptw_resp_u,
  input  logic          ptw_resp_g,
  input  logic          ptw_resp_device,
  input  logic          ptw_resp_fault,
  input  logic          ptw_idle,

  output logic          status_walk_pending,
  output logic          status_walker_wait
);

  // -------------------------------------------------------------------------
  // Port registers
  // -------------------------------------------------------------------------

  logic         idle_q;
  logic         resp_valid_q;
  logic [35:0]  resp_vpn_q;
  logic [15:0]  resp_asid_q;
  logic [39:0]  resp_ppn_q;
  logic         resp_r_q;
  logic         resp_w_q;
  logic         resp_x_q;
  logic         resp_u_q;
  logic         resp_g_q;
  logic         resp_device_q;
  logic         resp_fault_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q       <= 1'b0;
      resp_valid_q <= 1'b0;
    end else begin
      idle_q       <= ptw_idle;
      resp_valid_q <= ptw_resp_valid;
    end
  end

  always_ff @(posedge clk) begin
    resp_vpn_q    <= ptw_resp_vpn;
    resp_asid_q   <= ptw_resp_asid;
    resp_ppn_q    <= ptw_resp_ppn;
    resp_r_q      <= ptw_resp_r;
    resp_w_q      <= ptw_resp_w;
    resp_x_q      <= ptw_resp_x;
    resp_u_q      <= ptw_resp_u;
    resp_g_q      <= ptw_resp_g;
    resp_device_q <= ptw_resp_device;
    resp_fault_q  <= ptw_resp_fault;
  end

  // -------------------------------------------------------------------------
  // Walk state
  // -------------------------------------------------------------------------
  // A flush seen while the request waits or the walk is outstanding marks the
  // walk. Its response is then dropped and the request sent again once no
  // flush runs.

  logic         wait_idle_q;
  logic         active_q;
  logic         req_valid_q;
  logic         outstanding_q;
  logic         flushed_q;
  logic [35:0]  vpn_q;
  logic [15:0]  asid_q;
  logic         flushing;
  logic         can_send;
  logic         sent;
  logic         matched;

  assign flushing = flush_all | flush_asid_start | flush_busy;
  assign can_send = active_q & ~req_valid_q & ~outstanding_q & ~wait_idle_q & ~flushing;
  assign sent     = req_valid_q & ptw_req_ready;
  assign matched  = resp_valid_q & outstanding_q & (resp_vpn_q == vpn_q) & (resp_asid_q == asid_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_idle_q   <= 1'b1;
      active_q      <= 1'b0;
      req_valid_q   <= 1'b0;
      outstanding_q <= 1'b0;
      flushed_q     <= 1'b0;
      walk_done     <= 1'b0;
      fill_valid    <= 1'b0;
    end else begin
      wait_idle_q <= wait_idle_q & ~idle_q;
      walk_done   <= 1'b0;
      fill_valid  <= 1'b0;

      if (walk_want & ~active_q & ~walk_done) begin
        active_q <= 1'b1;
      end

      if (can_send) begin
        req_valid_q <= 1'b1;
        flushed_q   <= 1'b0;
      end else if (sent) begin
        req_valid_q   <= 1'b0;
        outstanding_q <= 1'b1;
        flushed_q     <= flushed_q | flushing;
      end else if (matched) begin
        outstanding_q <= 1'b0;
        if (~(flushed_q | flushing)) begin
          active_q   <= 1'b0;
          walk_done  <= 1'b1;
          fill_valid <= ~resp_fault_q;
        end
      end else if ((req_valid_q | outstanding_q) & flushing) begin
        flushed_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_want & ~active_q & ~walk_done) begin
      vpn_q  <= walk_vpn;
      asid_q <= walk_asid;
    end
  end

  // -------------------------------------------------------------------------
  // Result and fill
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (matched) begin
      walk_result.ppn    <= resp_ppn_q;
      walk_result.r      <= resp_r_q;
      walk_result.w      <= resp_w_q;
      walk_result.x      <= resp_x_q;
      walk_result.u      <= resp_u_q;
      walk_result.device <= resp_device_q;
      walk_result.fault  <= resp_fault_q;
      fill_g             <= resp_g_q;
    end
  end

  assign fill_vpn    = vpn_q;
  assign fill_asid   = asid_q;
  assign fill_ppn    = walk_result.ppn;
  assign fill_r      = walk_result.r;
  assign fill_w      = walk_result.w;
  assign fill_x      = walk_result.x;
  assign fill_u      = walk_result.u;
  assign fill_device = walk_result.device;

  assign ptw_req_valid = req_valid_q & ~rst_now;
  assign ptw_req_vpn   = vpn_q;
  assign ptw_req_asid  = asid_q;

  assign status_walk_pending = req_valid_q | outstanding_q;
  assign status_walker_wait  = wait_idle_q;

endmodule
