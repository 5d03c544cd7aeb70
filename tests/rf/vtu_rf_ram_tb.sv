// ---------------------------------------------------------------------------
// vtu_rf_ram_tb.sv    Unit test of the register-file version's page-TLB
//                     memory wrapper (rtl/rf/vtu_ram_128x64.sv)
// ---------------------------------------------------------------------------
//
// The wrapper and A0's SRAM model take the same inputs. At each falling
// edge the cycle that has just ended is checked:
//   rdata      equal to the SRAM model's, once the first read has happened
//   ports      the register file's read and write enables not both high
//   clocks     u_macro.rclk rose once in a read cycle and else never,
//              u_macro.wclk once in a write cycle and else never; with
//              test_en high each rose once in every cycle
//   mask       u_macro.wmask_in all ones in every write
// Inputs change at the falling edge. A few directed cases come first, then
// random cycles biased to a few hot addresses, with a stretch in test mode.

`timescale 1ns/1ps

module vtu_rf_ram_tb;

  localparam int RANDOM_CYCLES = 40000;
  localparam int TEST_FROM     = 30000;   // random cycles [TEST_FROM, TEST_TO)
  localparam int TEST_TO       = 33000;   // run with test_en high
  localparam int MAX_REPORTS   = 10;

  logic        clk     = 1'b0;
  logic        test_en = 1'b0;
  logic        ce      = 1'b0;
  logic        we      = 1'b0;
  logic [6:0]  addr    = '0;
  logic [63:0] wdata   = '0;
  wire  [63:0] rdata;
  wire  [63:0] ref_rdata;
  logic        test_mode = 1'b0;   // test_en of the cycles applied next

  vtu_ram_128x64 dut (
    .clk (clk), .test_en (test_en), .ce (ce), .we (we),
    .addr (addr), .wdata (wdata), .rdata (rdata)
  );

  fakeram7_128x64 ref_ram (
    .clk (clk), .ce_in (ce), .we_in (we),
    .addr_in (addr), .wd_in (wdata), .rd_out (ref_rdata)
  );

  always #5 clk = ~clk;

  // -------------------------------------------------------------------------
  // Observation of the macro's pins
  // -------------------------------------------------------------------------

  int  rclk_edges, wclk_edges;
  logic both_enabled, mask_wrong;
  logic cyc_ce, cyc_we, cyc_test;

  always @(posedge dut.u_macro.rclk) rclk_edges++;
  always @(posedge dut.u_macro.wclk) wclk_edges++;

  always @(posedge clk) begin
    cyc_ce       = ce;
    cyc_we       = we;
    cyc_test     = test_en;
    both_enabled = (dut.u_macro.ren_in !== 1'b0) && (dut.u_macro.wen_in !== 1'b0);
    mask_wrong   = (dut.u_macro.wen_in !== 1'b0) && (dut.u_macro.wmask_in !== {64{1'b1}});
  end

  // -------------------------------------------------------------------------
  // Checks of the cycle that has just ended
  // -------------------------------------------------------------------------

  int   cycles, data_checks, data_errors, port_errors, clock_errors, mask_errors;
  int   reads, writes, idles, test_cycles, write_then_read, read_read, write_write;
  int   read_write, write_read, rclk_total, wclk_total;
  logic read_seen  = 1'b0;
  logic last_read  = 1'b0;
  logic last_write = 1'b0;
  logic [6:0] last_addr = '0;

  // The first MAX_REPORTS mismatches of each kind are printed
  function automatic void report(int count, string what);
    if (count <= MAX_REPORTS)
      $display("MISMATCH at %0t cycle %0d (ce %b we %b test_en %b addr %0d): %s",
               $time, cycles, cyc_ce, cyc_we, cyc_test, addr, what);
  endfunction

  task automatic check_cycle();
    logic is_read, is_write;
    int   want_r, want_w;
    is_read  = cyc_ce & ~cyc_we;
    is_write = cyc_ce & cyc_we;
    want_r   = (is_read  || cyc_test) ? 1 : 0;
    want_w   = (is_write || cyc_test) ? 1 : 0;
    cycles++;

    // Coverage
    if (cyc_test) test_cycles++;
    if (is_read)  reads++;
    if (is_write) writes++;
    if (!cyc_ce)  idles++;
    if (is_read  && last_write && last_addr == addr) write_then_read++;
    if (is_read  && last_read)  read_read++;
    if (is_write && last_write) write_write++;
    if (is_write && last_read)  read_write++;
    if (is_read  && last_write) write_read++;

    // 1. function against A0's SRAM
    if (is_read) read_seen = 1'b1;
    if (read_seen) begin
      data_checks++;
      if (rdata !== ref_rdata) begin
        data_errors++;
        report(data_errors, $sformatf("rdata %h, SRAM model %h", rdata, ref_rdata));
      end
    end
    // 2. the two ports
    if (both_enabled) begin
      port_errors++;
      report(port_errors, "read and write ports both enabled");
    end
    // 3. clock gating
    if (rclk_edges != want_r) begin
      clock_errors++;
      report(clock_errors, $sformatf("rclk rising edges %0d, expected %0d", rclk_edges, want_r));
    end
    if (wclk_edges != want_w) begin
      clock_errors++;
      report(clock_errors, $sformatf("wclk rising edges %0d, expected %0d", wclk_edges, want_w));
    end
    // 4. whole-word writes
    if (mask_wrong) begin
      mask_errors++;
      report(mask_errors, $sformatf("write mask %h, not all ones", dut.u_macro.wmask_in));
    end

    rclk_total += rclk_edges;
    wclk_total += wclk_edges;
    rclk_edges  = 0;
    wclk_edges  = 0;
    last_read   = is_read;
    last_write  = is_write;
  endtask

  // One cycle: wait for the falling edge, check, then apply the inputs
  task automatic cycle(input logic c, input logic w, input logic [6:0] a,
                       input logic [63:0] d);
    @(negedge clk);
    check_cycle();
    last_addr = addr;
    ce = c; we = w; addr = a; wdata = d; test_en = test_mode;
  endtask

  task automatic wr(input logic [6:0] a, input logic [63:0] d); cycle(1, 1, a, d); endtask
  task automatic rd(input logic [6:0] a); cycle(1, 0, a, {$urandom, $urandom}); endtask
  task automatic idle(input logic w); cycle(0, w, 7'($urandom), {$urandom, $urandom}); endtask

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  logic [6:0] hot [4] = '{7'd0, 7'd5, 7'd64, 7'd127};

  initial begin
    int seed, op, a;
    seed = $urandom(32'h5eed_0128);   // fixed seed of this thread
    @(posedge clk);

    // Directed: write then read one word, back-to-back reads and writes
    wr(7'd3, 64'h0123_4567_89ab_cdef);
    rd(7'd3);
    rd(7'd3);                                      // back-to-back reads
    wr(7'd3, 64'hffff_0000_ffff_0000);              // write after read: rdata holds
    wr(7'd4, 64'h0000_ffff_0000_ffff);              // back-to-back writes
    rd(7'd3);                                       // write-then-read of the new word
    rd(7'd4);
    idle(1'b1);                                     // ce low with we high
    idle(1'b0);
    wr(7'd4, 64'hdead_beef_dead_beef);              // rdata holds in a write
    wr(7'd4, 64'h5555_aaaa_5555_aaaa);              // two writes, one word
    rd(7'd4);
    wr(7'd127, '1);
    wr(7'd0, '0);
    rd(7'd127);
    rd(7'd0);
    // The same in test mode
    test_mode = 1'b1;
    wr(7'd9, 64'h1111_2222_3333_4444);
    rd(7'd9);
    idle(1'b0);
    test_mode = 1'b0;
    rd(7'd9);
    $display("directed cycles %0d", cycles);

    // Random: 40% read, 40% write, 20% idle; a quarter of the addresses
    // repeat the last one, a third of the rest are hot
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      test_mode = (i >= TEST_FROM && i < TEST_TO);
      op = $urandom_range(9);
      a  = $urandom_range(11);
      a  = (a < 3) ? addr : (a < 6) ? hot[$urandom_range(3)] : $urandom_range(127);
      if (op < 4)      rd(7'(a));
      else if (op < 8) wr(7'(a), {$urandom, $urandom});
      else             idle($urandom_range(1));
    end
    test_mode = 1'b0;
    rd(7'd0);
    @(negedge clk);
    check_cycle();

    $display("cycles %0d: reads %0d writes %0d idle %0d test_en %0d", cycles, reads, writes,
             idles, test_cycles);
    $display("pairs: write-then-read same address %0d, read-read %0d, write-write %0d, read-write %0d, write-read %0d",
             write_then_read, read_read, write_write, read_write, write_read);
    $display("checked: rdata %0d cycles, ports %0d, clock edges %0d (rclk rises %0d, wclk rises %0d), masks %0d writes",
             data_checks, cycles, 2 * cycles, rclk_total, wclk_total, writes);
    $display("errors: rdata %0d, ports %0d, clocks %0d, mask %0d", data_errors, port_errors,
             clock_errors, mask_errors);
    if (data_errors + port_errors + clock_errors + mask_errors == 0) begin
      $display("RF RAM TEST PASS");
    end else begin
      $display("RF RAM TEST FAIL");
      $error("%0d mismatches", data_errors + port_errors + clock_errors + mask_errors);
    end
    $finish;
  end

endmodule
