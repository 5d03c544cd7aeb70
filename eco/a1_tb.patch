diff --git a/tb/vtu_ref_model.sv b/tb/vtu_ref_model.sv
index aab88e4..f4a98a5 100644
--- a/tb/vtu_ref_model.sv
+++ b/tb/vtu_ref_model.sv
@@ -178,7 +178,7 @@ package vtu_ref_model_pkg;
     function xlate_t translate(int version, bit [35:0] vpn, bit [15:0] asid);
       xlate_t    x;
       pte_t      pte;
-      int        n = range_entry(version, vpn);
+      int        n = ctrl[0] ? -1 : range_entry(version, vpn);
       bit [35:0] offset;
       bit [35:0] high;
       x = '{default: 0};
@@ -333,7 +333,7 @@ package vtu_ref_model_pkg;
         op.cycles_expected = (op.pages_touched + 1) / 2;
       end
 
-      // First faulting piece, by element and then in walk order
+      // First faulting or device piece, by element and then in walk order
       foreach (op.pieces[j]) begin
         xlate_t x     = translate(committed_version, op.pieces[j].vpn, d.asid);
         int     cause = x.fault ? 1 : (permitted(x, d) ? 0 : 2);
@@ -356,6 +356,18 @@ package vtu_ref_model_pkg;
           op.cut(op.pieces[j].elem);
           break;
         end
+        // Device memory past vstart trims a fault-only-first operation
+        if (d.fof && x.device && op.pieces[j].elem > d.vstart) begin
+          op.faulted          = 1;
+          op.report_expected  = 1;
+          op.report.tag       = d.tag;
+          op.report.exception = 0;
+          op.report.vl        = op.pieces[j].elem;
+          op.report.va        = op.pieces[j].va;
+          op.report.cause     = 3;
+          op.cut(op.pieces[j].elem);
+          break;
+        end
       end
 
       pending.push_back(op);
diff --git a/tb/vtu_tb.sv b/tb/vtu_tb.sv
index 65ef38f..00c1e06 100644
--- a/tb/vtu_tb.sv
+++ b/tb/vtu_tb.sv
@@ -1263,13 +1263,13 @@ module vtu_tb;
                   stim.make_desc(1, 1, 48'h1_F000, 48'd8188, 4, 0, 3, 0, 1, 3), 0, 1, 48'h2_0FFC, 2);
 
     // Runs cut back at the trim point. Stride -4096 from 0x808FFC splits
-    // every element, higher piece first. Element 2's lower piece is the first
-    // on supervisor page 0x806, so the run on page 0x807 keeps only element
-    // 1, which ends there at its byte 3.
-    expect_report("stride -4096, element 2 onto supervisor page 0x806",
-                  stim.make_desc(0, 1, VA_WALK + 48'h8FFC, -48'd4096, 4, 0, 3, 0, 1), 0, 2, 48'h80_6FFC, 2);
+    // every element, higher piece first. Element 1's lower piece is the first
+    // on device page 0x807, ahead of supervisor page 0x806 under element 2,
+    // so the operation trims at element 1 and keeps element 0 alone.
+    expect_report("stride -4096, element 1 onto device page 0x807",
+                  stim.make_desc(0, 1, VA_WALK + 48'h8FFC, -48'd4096, 4, 0, 3, 0, 1), 0, 1, 48'h80_7FFC, 3);
     expect_report("the same as a store",
-                  stim.make_desc(1, 1, VA_WALK + 48'h8FFC, -48'd4096, 4, 0, 3, 0, 1), 0, 2, 48'h80_6FFC, 2);
+                  stim.make_desc(1, 1, VA_WALK + 48'h8FFC, -48'd4096, 4, 0, 3, 0, 1), 0, 1, 48'h80_7FFC, 3);
     // Stride -1 from 0x100010: element 17 (0xFFFFF to 0x100006) is the first
     // to reach page 0xFF, which the walker does not map
     expect_report("stride -1 from 0x100010 into unmapped page 0xFF",
@@ -2520,10 +2520,10 @@ module vtu_tb;
     send_isolated(stim.make_desc(0, 1, VA_CLEAN + 48'h4_0000, 48'd8192, 16, 0, 3), op);
     expect_latency("stride 8192, first pages in one page TLB bank", op, 15);
 
-    // CTRL has no function in this stepping
-    reg_write('h000, 32'h0000_00FF);
+    // CTRL bit 0 forces range misses in this stepping, the other bits have no function
+    reg_write('h000, 32'h0000_00FE);
     send_isolated(stim.make_desc(0, 1, VA_WORK, 48'd800, 64, 0, 3), op);
-    expect_latency("strided, range hit, CTRL all ones", op, 12);
+    expect_latency("strided, range hit, CTRL reserved bits ones", op, 12);
     reg_write('h000, 32'h0);
 
     // Empty operations
@@ -2567,6 +2567,117 @@ module vtu_tb;
     end
   endtask
 
+  // -------------------------------------------------------------------------
+  // Test: A1 device trim and force miss, then a random mix
+  // -------------------------------------------------------------------------
+
+  localparam bit [47:0] VA_PLAIN_DEV = 48'h0000_0070_0000;   // entries 11 and 12: plain block, device block
+  localparam bit [47:0] VA_WALK_DEV  = 48'h0000_00A0_0000;   // walker: plain, device, plain, unmapped, device
+
+  // vl < 0 expects no report
+  task automatic expect_trim(string what, desc_t d, int vl, bit [47:0] va = 0, int cause = 3);
+    vtu_ref_op op;
+    send_isolated(d, op);
+    if (vl < 0) begin
+      if (op.report_expected || op.report_seen)
+        model.error($sformatf("%s: report (vl %0d cause %0d), expected none", what, op.report.vl, op.report.cause));
+      else
+        $display("%s: no report, vl %0d", what, op.vl_eff);
+    end else if (!op.report_seen || op.report.exception || op.report.vl != vl || op.report.va != va
+                 || op.report.cause != cause) begin
+      model.error($sformatf("%s: report seen %0d exception %0d vl %0d va %h cause %0d, expected trim at %0d va %h cause %0d",
+                            what, op.report_seen, op.report.exception, op.report.vl, op.report.va, op.report.cause,
+                            vl, va, cause));
+    end else begin
+      $display("%s: trimmed at %0d, va %h, cause %0d", what, vl, va, cause);
+    end
+  endtask
+
+  task automatic expect_path(string what, desc_t d, bit range_hit, int new_walks, bit [39:0] ppn);
+    vtu_ref_op op;
+    int        walks = u_walker.requests;
+    bit [39:0] seen_ppn;
+    clear_log();
+    log_segments = 1;
+    send_isolated(d, op);
+    log_segments = 0;
+    seen_ppn = (log_pa.size() > 0) ? log_pa[0][51:12] : '0;
+    if (op.first_range_hit != range_hit || u_walker.requests - walks != new_walks || seen_ppn != ppn)
+      model.error($sformatf("%s: range hit %0d, %0d walks, ppn %h; expected %0d, %0d, %h",
+                            what, op.first_range_hit, u_walker.requests - walks, seen_ppn,
+                            range_hit, new_walks, ppn));
+    else
+      $display("%s: range hit %0d, %0d walks, ppn %h", what, range_hit, new_walks, ppn);
+  endtask
+
+  task automatic test_a1();
+    bit [31:0] data;
+    bit [35:0] walk_vpn = VA_WALK_DEV[47:12];
+
+    setup_ranges();
+    program_range(11, 32'h0070, 32'h0070, 36'h0_0000_0A00, RNG_V | RNG_R | RNG_W | RNG_U);
+    program_range(12, 32'h0071, 32'h0071, 36'h0_0000_0A00, RNG_V | RNG_R | RNG_W | RNG_U | RNG_DEV);
+    program_range(13, 32'h0060, 32'h0060, 36'h0_0000_0800, RNG_V | RNG_R | RNG_W | RNG_U);
+    for (int k = 0; k < 6; k++)
+      if (k != 3)
+        model.set_pte(16'd1, walk_vpn + 36'(k), stim.make_pte(stim.walk_ppn(walk_vpn + 36'(k), 1), 1, 1, 0, 1, 0, k == 1 || k == 4));
+    model.set_pte(16'd1, 36'h1, stim.make_pte(stim.walk_ppn(36'h1, 1), 1, 1, 0, 1, 0, 1));
+    model.set_pte(16'd1, 36'h2, stim.make_pte(stim.walk_ppn(36'h2, 1), 1, 1, 0, 1));
+    u_seg_ready.percent  = 100;
+    u_trim_ready.percent = 100;
+
+    // Device page after a plain one
+    expect_trim("unit-stride, device page from element 8",
+                stim.make_desc(0, 0, VA_PLAIN_DEV + 48'hFFC0, 0, 16, 0, 3, 0, 1), 8, VA_PLAIN_DEV + 48'h1_0000);
+    expect_trim("stride 1024, device page from element 4",
+                stim.make_desc(0, 1, VA_PLAIN_DEV + 48'hF010, 48'd1024, 16, 0, 2, 0, 1), 4, VA_PLAIN_DEV + 48'h1_0010);
+    expect_trim("element 7 split onto the device page",
+                stim.make_desc(0, 0, VA_PLAIN_DEV + 48'hFFC4, 0, 16, 0, 3, 0, 1), 7, VA_PLAIN_DEV + 48'h1_0000);
+    expect_trim("walker, device page from element 8",
+                stim.make_desc(0, 0, VA_WALK_DEV + 48'h0FC0, 0, 16, 0, 3, 0, 1), 8, VA_WALK_DEV + 48'h1000);
+    expect_trim("walker, fault ahead of the device page",
+                stim.make_desc(0, 1, VA_WALK_DEV + 48'h2010, 48'd4096, 4, 0, 3, 0, 1), 1, VA_WALK_DEV + 48'h3010, 1);
+    expect_trim("device page without fault-only-first",
+                stim.make_desc(0, 0, VA_PLAIN_DEV + 48'hFFC0, 0, 16, 0, 3, 0, 0), -1);
+
+    // Device page that holds vstart and vstart + 1
+    expect_trim("unit-stride on the device page",
+                stim.make_desc(0, 0, VA_PLAIN_DEV + 48'h1_0000, 0, 16, 0, 3, 0, 1), 1, VA_PLAIN_DEV + 48'h1_0008);
+    expect_trim("unit-stride on the device page, vstart 3",
+                stim.make_desc(1, 0, VA_PLAIN_DEV + 48'h1_0000, 0, 16, 3, 3, 0, 1), 4, VA_PLAIN_DEV + 48'h1_0020);
+    expect_trim("stride 64 on the device page",
+                stim.make_desc(0, 1, VA_PLAIN_DEV + 48'h1_0100, 48'd64, 8, 0, 3, 0, 1), 1, VA_PLAIN_DEV + 48'h1_0140);
+    expect_trim("stride -64 on the device page",
+                stim.make_desc(0, 1, VA_PLAIN_DEV + 48'h1_0F00, -48'd64, 8, 0, 3, 0, 1), 1, VA_PLAIN_DEV + 48'h1_0EC0);
+    expect_trim("element 0 split onto the device page",
+                stim.make_desc(0, 0, VA_PLAIN_DEV + 48'hFFFC, 0, 16, 0, 3, 0, 1), 1, VA_PLAIN_DEV + 48'h1_0004);
+    expect_trim("stride -8, element 1 split below the device page",
+                stim.make_desc(0, 1, VA_PLAIN_DEV + 48'h1_0004, -48'd8, 8, 0, 3, 0, 1), 1, VA_PLAIN_DEV + 48'h1_0000);
+    expect_trim("walker, unit-stride on the device page",
+                stim.make_desc(0, 0, VA_WALK_DEV + 48'h1000, 0, 16, 0, 3, 0, 1), 1, VA_WALK_DEV + 48'h1008);
+
+    // S2: device page 1 holds only element 0
+    expect_trim("S2, base 0x1FF8", stim.make_desc(0, 0, 48'h1FF8, 0, 16, 0, 3, 0, 1), -1);
+    expect_trim("S2, stride 8", stim.make_desc(0, 1, 48'h1FF8, 48'd8, 16, 0, 3, 0, 1), -1);
+    expect_trim("stride -4096, vstart 5 alone on the device page",
+                stim.make_desc(0, 1, VA_PLAIN_DEV + 48'h1_5000, -48'd4096, 8, 5, 3, 0, 1), -1);
+
+    // Force miss: a range page on the page TLB path, and back
+    expect_path("force miss off", stim.make_desc(0, 0, VA_SWAP + 48'h100, 0, 64, 0, 3), 1, 0, 40'h8600);
+    reg_write('h000, 32'h0000_0001);
+    reg_read('h000, data);
+    expect_path("force miss on, walk", stim.make_desc(0, 0, VA_SWAP + 48'h100, 0, 64, 0, 3), 0, 1, stim.walk_ppn(36'h600, 1));
+    expect_path("force miss on, page TLB hit", stim.make_desc(0, 1, VA_SWAP + 48'h200, 48'd16, 32, 0, 3), 0, 0,
+                stim.walk_ppn(36'h600, 1));
+    reg_write('h000, 32'h0000_0000);
+    expect_path("force miss off again", stim.make_desc(0, 0, VA_SWAP + 48'h100, 0, 64, 0, 3), 1, 0, 40'h8600);
+
+    for (int n = 11; n <= 13; n++)
+      reg_write('h10C + 16 * n, 0);
+    drain();
+    test_random();
+  endtask
+
   // -------------------------------------------------------------------------
   // Run
   // -------------------------------------------------------------------------
@@ -2623,6 +2734,7 @@ module vtu_tb;
       "axi_reset":    test_axi_reset();
       "directed":     test_directed();
       "random":       test_random();
+      "a1":           test_a1();
       default:        model.error($sformatf("unknown test %s", test_name));
     endcase
     drain();
