// ---------------------------------------------------------------------------
// vtu_xprop_tb.sv    Control outputs known after reset from X
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module vtu_xprop_tb;

  localparam realtime HALF_PERIOD  = 0.556ns;
  localparam int      RESET_CYCLES = 16;
  localparam int      IDLE_CYCLES  = 40;
  localparam int      AFTER_CYCLES = 16;
  localparam int      READ_LIMIT   = 64;
  localparam int      CONTROLS     = 9;
  localparam int      LANES        = 11;

  // -------------------------------------------------------------------------
  // Ports, at idle values
  // -------------------------------------------------------------------------
  // Valid inputs are 0, ready inputs 1 and data 0. The walker reports itself
  // idle, as it is with no walk in flight.

  logic         clk            = 1'b0;
  logic         rst_n          = 1'b0;
  logic         axi_clk        = 1'b0;
  logic         axi_rst_n      = 1'b0;
  logic         scan_en        = 1'b0;
  logic [16:0]  scan_in        = '0;
  wire  [16:0]  scan_out;

  logic         desc_valid     = 1'b0;
  wire          desc_ready;
  logic [7:0]   desc_tag       = '0;
  logic         desc_store     = 1'b0;
  logic         desc_strided   = 1'b0;
  logic [47:0]  desc_base_va   = '0;
  logic [47:0]  desc_stride    = '0;
  logic [8:0]   desc_vl        = '0;
  logic [7:0]   desc_vstart    = '0;
  logic [1:0]   desc_eew       = '0;
  logic [2:0]   desc_nf        = '0;
  logic         desc_fof       = 1'b0;
  logic [15:0]  desc_asid      = '0;
  logic         desc_user      = 1'b0;
  logic         desc_mxr       = 1'b0;
  logic         desc_sum       = 1'b0;

  wire          trim_valid;
  logic         trim_ready     = 1'b1;
  wire  [7:0]   trim_tag;
  wire          trim_exception;
  wire  [8:0]   trim_vl;
  wire  [47:0]  trim_va;
  wire  [1:0]   trim_cause;

  wire  [1:0]   seg_valid;
  logic         seg_ready      = 1'b1;
  wire  [15:0]  seg_tag;
  wire  [103:0] seg_pa;
  wire  [15:0]  seg_first_elem;
  wire  [15:0]  seg_last_elem;
  wire  [2*LANES-1:0] seg_lanes;
  wire  [11:0]  seg_head;
  wire  [11:0]  seg_tail;
  wire  [1:0]   seg_last;
  wire  [1:0]   seg_device;

  wire          ptw_req_valid;
  logic         ptw_req_ready  = 1'b1;
  wire  [35:0]  ptw_req_vpn;
  wire  [15:0]  ptw_req_asid;
  logic         ptw_resp_valid = 1'b0;
  logic [35:0]  ptw_resp_vpn   = '0;
  logic [15:0]  ptw_resp_asid  = '0;
  logic [39:0]  ptw_resp_ppn   = '0;
  logic         ptw_resp_r     = 1'b0;
  logic         ptw_resp_w     = 1'b0;
  logic         ptw_resp_x     = 1'b0;
  logic         ptw_resp_u     = 1'b0;
  logic         ptw_resp_g     = 1'b0;
  logic         ptw_resp_device = 1'b0;
  logic         ptw_resp_fault = 1'b0;
  logic         ptw_idle       = 1'b1;

  logic         axi_awvalid    = 1'b0;
  wire          axi_awready;
  logic [11:0]  axi_awaddr     = '0;
  logic         axi_wvalid     = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata      = '0;
  logic [3:0]   axi_wstrb      = '0;
  wire          axi_bvalid;
  logic         axi_bready     = 1'b1;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid    = 1'b0;
  wire          axi_arready;
  logic [11:0]  axi_araddr     = '0;
  wire          axi_rvalid;
  logic         axi_rready     = 1'b1;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;

  vtu dut (.*);

  // axi_clk rises at every other rising edge of clk
  always begin
    #(HALF_PERIOD);
    clk     = 1'b1;
    axi_clk = ~axi_clk;
    #(HALF_PERIOD);
    clk     = 1'b0;
  end

  // -------------------------------------------------------------------------
  // Checker
  // -------------------------------------------------------------------------

  string phase;
  bit    checking;
  int    cycles;
  int    unknowns;
  int    failures;
  bit    reported [CONTROLS];

  localparam string CONTROL_NAMES [CONTROLS] = '{
    "desc_ready", "seg_valid", "trim_valid", "ptw_req_valid", "axi_awready",
    "axi_wready", "axi_arready", "axi_bvalid", "axi_rvalid"
  };

  always @(negedge clk) begin
    if (checking) begin
      bit unknown [CONTROLS];
      unknown = '{$isunknown(desc_ready), $isunknown(seg_valid), $isunknown(trim_valid),
                  $isunknown(ptw_req_valid), $isunknown(axi_awready), $isunknown(axi_wready),
                  $isunknown(axi_arready), $isunknown(axi_bvalid), $isunknown(axi_rvalid)};
      cycles++;
      if (unknown.or()) begin
        unknowns++;
      end
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown[index] && !reported[index]) begin
          reported[index] = 1'b1;
          $display("unknown %s at %0t ps in phase %s", CONTROL_NAMES[index], $time, phase);
        end
      end
    end
  end

  task automatic start_phase(string name);
    phase    = name;
    cycles   = 0;
    unknowns = 0;
    checking = 1'b1;
  endtask

  task automatic end_phase();
    checking = 1'b0;
    $display("phase %s cycles %0d unknown %0d", phase, cycles, unknowns);
    if (unknowns != 0) begin
      failures++;
    end
  endtask

  // -------------------------------------------------------------------------
  // AXI reads
  // -------------------------------------------------------------------------
  // Inputs change at a falling edge of clk while axi_clk is low, so the next
  // rising edge of clk is one of axi_clk.

  task automatic axi_step();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  task automatic axi_read(logic [11:0] address);
    int waited;
    axi_step();
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    for (waited = 0; axi_arready !== 1'b1 && waited < READ_LIMIT; waited++) begin
      axi_step();
    end
    if (axi_arready !== 1'b1) begin
      $display("read 0x%03h not accepted after %0d AXI cycles", address, READ_LIMIT);
      failures++;
      axi_arvalid = 1'b0;
      return;
    end
    axi_step();
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    for (waited = 0; axi_rvalid !== 1'b1 && waited < READ_LIMIT; waited++) begin
      axi_step();
    end
    if (axi_rvalid !== 1'b1) begin
      $display("read 0x%03h no data after %0d AXI cycles", address, READ_LIMIT);
      failures++;
      return;
    end
    $display("read 0x%03h rdata %h rresp %b", address, axi_rdata, axi_rresp);
    if ($isunknown({axi_rdata, axi_rresp})) begin
      failures++;
    end
    axi_step();
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  // Both resets are asserted from time 0 with every register at X. Control
  // outputs are checked from the fourth cycle of reset.

  initial begin
    failures = 0;
    repeat (4) @(negedge clk);
    start_phase("reset");
    repeat (RESET_CYCLES - 4) @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    end_phase();

    start_phase("idle");
    repeat (IDLE_CYCLES) @(negedge clk);
    end_phase();

    start_phase("reads");
    axi_read(12'h000);
    axi_read(12'h004);
    axi_read(12'h100);
    axi_read(12'h1fc);
    end_phase();

    start_phase("after-reads");
    repeat (AFTER_CYCLES) @(negedge clk);
    end_phase();

    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
      $error("%0d failures", failures);
    end
    $finish;
  end

endmodule
