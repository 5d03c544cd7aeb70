// ---------------------------------------------------------------------------
// vtu_axi_master.sv    AXI4-Lite master for the testbench
// ---------------------------------------------------------------------------

module vtu_axi_master
  import vtu_ref_model_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  vtu_ref_model model;

  int  timeout_cycles;
  bit  busy;
  int  random_delays;
  int  edge_count;
  bit  aborted;

  // Transfers seen at each rising edge of axi_clk
  bit  aw_done;
  bit  w_done;
  bit  b_done;
  bit  ar_done;
  bit  r_done;
  int  b_edge;
  int  r_edge;
  bit [1:0]  b_taken_resp;
  bit [31:0] r_taken_data;
  bit [1:0]  r_taken_resp;

  // Levels seen at each rising edge of axi_clk
  bit  aw_ready_now;
  bit  w_ready_now;
  bit  ar_ready_now;
  bit  b_valid_now;
  bit  r_valid_now;

  // Accesses taken and not yet answered
  bit  aw_seen;
  bit  w_seen;
  bit  ar_seen;

  // Output stability
  bit        bvalid_held;
  bit [1:0]  bresp_held;
  bit        rvalid_held;
  bit [33:0] r_held;

  initial begin
    timeout_cycles = 400;
    busy           = 0;
    random_delays  = 1;
    edge_count     = 0;
    aborted        = 0;
    {aw_done, w_done, b_done, ar_done, r_done} = '0;
    {aw_ready_now, w_ready_now, ar_ready_now, b_valid_now, r_valid_now} = '0;
    b_edge         = 0;
    r_edge         = 0;
    b_taken_resp   = 0;
    r_taken_data   = 0;
    r_taken_resp   = 0;
    aw_seen        = 0;
    w_seen         = 0;
    ar_seen        = 0;
    bvalid_held    = 0;
    bresp_held     = 0;
    rvalid_held    = 0;
    r_held         = 0;
    awvalid        = 0;
    awaddr         = 0;
    wvalid         = 0;
    wdata          = 0;
    wstrb          = 0;
    bready         = 0;
    arvalid        = 0;
    araddr         = 0;
    rready         = 0;
  end

  // -------------------------------------------------------------------------
  // Monitor
  // -------------------------------------------------------------------------

  always @(posedge axi_clk) begin
    edge_count++;
    aw_done = awvalid === 1'b1 && awready === 1'b1;
    w_done  = wvalid === 1'b1 && wready === 1'b1;
    b_done  = bvalid === 1'b1 && bready === 1'b1;
    ar_done = arvalid === 1'b1 && arready === 1'b1;
    r_done  = rvalid === 1'b1 && rready === 1'b1;
    aw_ready_now = awready === 1'b1;
    w_ready_now  = wready === 1'b1;
    ar_ready_now = arready === 1'b1;
    b_valid_now  = bvalid === 1'b1;
    r_valid_now  = rvalid === 1'b1;

    if (axi_rst_n !== 1'b1) begin
      if (aw_done || w_done || b_done || ar_done || r_done)
        model.error("AXI transfer at an edge while axi_rst_n is asserted");
      {aw_done, w_done, b_done, ar_done, r_done} = '0;
      {aw_seen, w_seen, ar_seen} = '0;
      bvalid_held = 0;
      rvalid_held = 0;
    end else begin
      if (bvalid === 1'b1 && !(aw_seen && w_seen))
        model.error("axi_bvalid with no write taken");
      if (rvalid === 1'b1 && !ar_seen)
        model.error("axi_rvalid with no read taken");
      if (aw_done)
        aw_seen = 1;
      if (w_done)
        w_seen = 1;
      if (ar_done)
        ar_seen = 1;
      if (b_done) begin
        aw_seen = 0;
        w_seen  = 0;
      end
      if (r_done)
        ar_seen = 0;
      if (bvalid_held && (bvalid !== 1'b1 || bresp !== bresp_held))
        model.error("axi_bvalid or axi_bresp changed before the response was taken");
      if (rvalid_held && (rvalid !== 1'b1 || {rresp, rdata} !== r_held))
        model.error("axi_rvalid or read data changed before the data was taken");
      bvalid_held = bvalid === 1'b1 && !b_done;
      bresp_held  = bresp;
      rvalid_held = rvalid === 1'b1 && !r_done;
      r_held      = {rresp, rdata};
      if (b_done) begin
        b_edge       = edge_count;
        b_taken_resp = bresp;
      end
      if (r_done) begin
        r_edge       = edge_count;
        r_taken_data = rdata;
        r_taken_resp = rresp;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Accesses
  // -------------------------------------------------------------------------

  // Inputs change a quarter axi_clk period after its rising edge
  task automatic step();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  task automatic pause();
    if (random_delays)
      repeat ($urandom_range(2)) step();
  endtask

  // ok is 0 when the access was cut off by an AXI reset or timed out
  task automatic write_access(input int addr, input bit [31:0] data, input bit [3:0] strb,
                       output bit [1:0] resp, output bit ok);
    bit aw_pending = 1;
    bit w_pending  = 1;
    int waited     = 0;
    ok   = 0;
    resp = 0;

    step();
    awaddr  = 12'(addr);
    wdata   = data;
    wstrb   = strb;
    awvalid = 1;
    if (!random_delays || $urandom_range(3) != 0)
      wvalid = 1;
    while (aw_pending || w_pending) begin
      step();
      if (aw_done) begin
        aw_pending = 0;
        awvalid    = 0;
      end
      if (w_done) begin
        w_pending = 0;
        wvalid    = 0;
      end else if (w_pending) begin
        wvalid = 1;
      end
      waited++;
      if (axi_rst_n !== 1'b1 || waited > timeout_cycles) begin
        awvalid = 0;
        wvalid  = 0;
        if (axi_rst_n === 1'b1)
          model.error($sformatf("AXI write to %h not accepted within %0d cycles", addr, timeout_cycles));
        return;
      end
    end

    // Half of the responses wait a while before they are taken
    if (random_delays && $urandom_range(1)) begin
      while (bvalid !== 1'b1 && axi_rst_n === 1'b1 && waited <= timeout_cycles) begin
        step();
        waited++;
      end
      pause();
    end
    bready = 1;
    do begin
      step();
      waited++;
      if (axi_rst_n !== 1'b1 || waited > timeout_cycles) begin
        bready = 0;
        if (axi_rst_n === 1'b1)
          model.error($sformatf("AXI write to %h got no response within %0d cycles", addr, timeout_cycles));
        return;
      end
    end while (!b_done);
    bready = 0;
    resp   = b_taken_resp;
    ok     = 1;
  endtask

  task automatic read_access(input int addr, output bit [31:0] data, output bit [1:0] resp, output bit ok);
    int waited = 0;
    ok     = 0;
    data   = 0;
    resp   = 0;

    step();
    araddr  = 12'(addr);
    arvalid = 1;
    do begin
      step();
      waited++;
      if (axi_rst_n !== 1'b1 || waited > timeout_cycles) begin
        arvalid = 0;
        if (axi_rst_n === 1'b1)
          model.error($sformatf("AXI read of %h not accepted within %0d cycles", addr, timeout_cycles));
        return;
      end
    end while (!ar_done);
    arvalid = 0;

    if (random_delays && $urandom_range(1)) begin
      while (rvalid !== 1'b1 && axi_rst_n === 1'b1 && waited <= timeout_cycles) begin
        step();
        waited++;
      end
      pause();
    end
    rready = 1;
    do begin
      step();
      waited++;
      if (axi_rst_n !== 1'b1 || waited > timeout_cycles) begin
        rready = 0;
        if (axi_rst_n === 1'b1)
          model.error($sformatf("AXI read of %h returned no data within %0d cycles", addr, timeout_cycles));
        return;
      end
    end while (!r_done);
    rready = 0;
    data   = r_taken_data;
    resp   = r_taken_resp;
    ok     = 1;
  endtask

  // -------------------------------------------------------------------------
  // Access queue
  // -------------------------------------------------------------------------

  // Callers queue their accesses and one process performs them in order, so
  // that the access tasks exist once however many places ask for one.
  bit        request_write[$];
  int        request_addr[$];
  bit [31:0] request_data[$];
  bit [3:0]  request_strb[$];
  int        request_id[$];
  int        next_id;
  int        done_id;
  bit [31:0] done_data;
  bit [1:0]  done_resp;
  bit        done_ok;

  initial begin
    next_id = 0;
    done_id = -1;
    done_data = 0;
    done_resp = 0;
    done_ok   = 0;
    forever begin
      bit        is_write;
      int        addr;
      bit [31:0] data;
      bit [3:0]  strb;
      int        id;
      bit [1:0]  resp;
      bit        ok;
      while (request_id.size() == 0)
        @(posedge axi_clk);
      is_write = request_write.pop_front();
      addr     = request_addr.pop_front();
      data     = request_data.pop_front();
      strb     = request_strb.pop_front();
      id       = request_id.pop_front();
      busy     = 1;
      if (is_write)
        write_access(addr, data, strb, resp, ok);
      else
        read_access(addr, data, resp, ok);
      busy      = 0;
      done_data = data;
      done_resp = resp;
      done_ok   = ok;
      done_id   = id;
    end
  end

  task automatic access(input bit is_write, input int addr, inout bit [31:0] data, input bit [3:0] strb,
                        output bit [1:0] resp, output bit ok);
    int id = next_id;
    next_id++;
    request_write.push_back(is_write);
    request_addr.push_back(addr);
    request_data.push_back(data);
    request_strb.push_back(strb);
    request_id.push_back(id);
    while (done_id != id)
      @(posedge axi_clk or negedge clk);
    data = done_data;
    resp = done_resp;
    ok   = done_ok;
  endtask

  task automatic write(input int addr, input bit [31:0] data, input bit [3:0] strb,
                       output bit [1:0] resp, output bit ok);
    bit [31:0] value = data;
    access(1, addr, value, strb, resp, ok);
  endtask

  task automatic read(input int addr, output bit [31:0] data, output bit [1:0] resp, output bit ok);
    bit [31:0] value = 0;
    access(0, addr, value, 4'h0, resp, ok);
    data = value;
  endtask

endmodule
