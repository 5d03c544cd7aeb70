diff --git a/doc/interface.rst b/doc/interface.rst
index 5949cc3..089b33e 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -146,7 +146,7 @@ Port                Width  Description
 ``trim_exception``  1      1 for an exception, 0 for a fault-only-first trim
 ``trim_vl``         9      New vector length (trim), or faulting element
 ``trim_va``         48     VA of the first byte of the faulting piece
-``trim_cause``      2      1 walker fault, 2 permission fault
+``trim_cause``      2      1 walker fault, 2 permission fault, 3 device memory
 ==================  =====  ================================================
 
 2.5 Page walker interface (north)
@@ -255,7 +255,8 @@ and ignore writes. Every field resets to 0.
 ===================  =======  ====================================================
 Register             Bits     Field
 ===================  =======  ====================================================
-``CTRL``             7:0      Reserved, read-write. No function in this stepping
+``CTRL``             0        ``force_miss``: every range TLB lookup misses
+``CTRL``             7:1      Reserved, read-write. No function in this stepping
 ``STATUS``           0        ``busy``: an operation is queued or in the pipeline
 ``STATUS``           1        ``flush_busy``: a flush by ASID is running
 ``STATUS``           2        ``walk_pending``: a walk request is outstanding
@@ -281,6 +282,11 @@ A ``FLUSH`` write acts only when all four strobes are set; with ``all`` set,
 ``flush_busy``. A ``FLUSH`` write while a flush by ASID runs waits until it
 ends.
 
+While ``force_miss`` is 1, every page is translated by the page TLB and the
+walker, as if no range entry matched. A change of ``force_miss`` applies to
+every operation accepted after the response of its write. Stepping A0 has no
+``force_miss`` and keeps all of ``CTRL`` reserved.
+
 4. Translation and segments
 ===========================
 
@@ -383,8 +389,18 @@ reported.
 4.4 Device memory
 -----------------
 
-The device bit of each page is reported with its segments. In this stepping it
-does not affect trimming.
+The device bit of each page is reported with its segments. In an operation
+with ``desc_fof`` = 1, a piece on a device-memory page whose element ``d`` is
+past ``vstart`` is a device piece. When the first device piece comes before
+the faulting piece, in the order of rule 2 of section 4.2, or the operation
+has no faulting piece, the operation is trimmed at ``d``. A report with
+``trim_exception`` = 0, ``trim_vl = d`` and ``trim_cause`` = 3 is sent,
+``trim_va`` is the VA of the first byte of the device piece, and ``vl' = d``.
+Later faults are not reported.
+
+Element ``vstart`` never trims, so an operation whose device page holds only
+element ``vstart`` completes in full. Stepping A0 reports the device bit
+only, and device memory does not affect its trimming.
 
 5. Requests that meet on one resource
 =====================================
diff --git a/rtl/vtu.sv b/rtl/vtu.sv
index c456698..10e9d93 100644
--- a/rtl/vtu.sv
+++ b/rtl/vtu.sv
@@ -378,6 +378,7 @@ module vtu #(
     .gclk_sub     (gclk_sub),
     .gclk_rng     (gclk_rng),
     .rst          (rst),
+    .force_miss   (ctrl_reserved[0]),
     .lookup       (lookup),
     .lookup_vpn   (lookup_vpn),
     .range_base   (range_base),
@@ -437,6 +438,7 @@ module vtu #(
   logic                        pk_overlap;
   logic [7:0]                  pk_vstart;
   logic [5:0]                  pk_size_m1;
+  logic [12:0]                 pk_step;
   logic                        pk_op_first;
   logic                        pk_op_end;
   logic                        pk_op_empty;
@@ -500,6 +502,7 @@ module vtu #(
     .pk_overlap       (pk_overlap),
     .pk_vstart        (pk_vstart),
     .pk_size_m1       (pk_size_m1),
+    .pk_step          (pk_step),
     .pk_op_first      (pk_op_first),
     .pk_op_end        (pk_op_end),
     .pk_op_empty      (pk_op_empty),
@@ -619,6 +622,7 @@ module vtu #(
     .pk_overlap     (pk_overlap),
     .pk_vstart      (pk_vstart),
     .pk_size_m1     (pk_size_m1),
+    .pk_step        (pk_step),
     .pk_op_first    (pk_op_first),
     .pk_op_end      (pk_op_end),
     .pk_op_empty    (pk_op_empty),
diff --git a/rtl/vtu_front_pkg.sv b/rtl/vtu_front_pkg.sv
index 34acb14..b080ae1 100644
--- a/rtl/vtu_front_pkg.sv
+++ b/rtl/vtu_front_pkg.sv
@@ -58,6 +58,7 @@ package vtu_front_pkg;
     logic        overlap;
     logic [7:0]  vstart;
     logic [5:0]  size_m1;
+    logic [12:0] step;
     logic [15:0] asid;
   } op_info_t;
 
diff --git a/rtl/vtu_range_tlb.sv b/rtl/vtu_range_tlb.sv
index fb6e196..9d387fa 100644
--- a/rtl/vtu_range_tlb.sv
+++ b/rtl/vtu_range_tlb.sv
@@ -8,6 +8,7 @@ module vtu_range_tlb
   input  logic              gclk_sub,
   input  logic              gclk_rng,
   input  logic              rst,
+  input  logic              force_miss,
 
   // Lookup, registered here
   input  logic [1:0]        lookup,
@@ -97,13 +98,15 @@ module vtu_range_tlb
     logic [4:0]  attr_q;
     logic [35:0] vpn_r_q;
 
+    // Force miss clears the hit alone. The looked-up flag stays, since a
+    // page only goes to the page TLB as a miss of a lookup that was made.
     always_ff @(posedge gclk_rng) begin
       if (rst) begin
         looked_up_q <= 1'b0;
         hit_q       <= 1'b0;
       end else begin
         looked_up_q <= lookup_valid_q;
-        hit_q       <= lookup_valid_q & (|match);
+        hit_q       <= lookup_valid_q & ~force_miss & (|match);
       end
     end
 
diff --git a/rtl/vtu_seg_check.sv b/rtl/vtu_seg_check.sv
index 2ed06fd..edf80bd 100644
--- a/rtl/vtu_seg_check.sv
+++ b/rtl/vtu_seg_check.sv
@@ -19,6 +19,7 @@ module vtu_seg_check (
   input  logic                  pk_overlap,
   input  logic [7:0]            pk_vstart,
   input  logic [5:0]            pk_size_m1,
+  input  logic [12:0]           pk_step,
   input  logic                  pk_op_first,
   input  logic                  pk_op_end,
   input  logic [2:0]            pc_valid,
@@ -127,6 +128,15 @@ module vtu_seg_check (
   logic [2:0]       at_start;
   logic [2:0]       has_second;
   logic [2:0]       device;
+  logic [2:0]       device_trim;
+  logic [2:0]       stop;
+  logic [2:0]       stop_second;
+  logic [2:0][7:0]  stop_elem;
+  logic [2:0][7:0]  stop_elem_m1;
+  logic [2:0][12:0] second_offset;
+  logic [2:0][47:0] stop_va;
+  logic [2:0][1:0]  stop_cause;
+  logic [2:0]       stop_trims;
 
   always_comb begin
     second_elem = {1'b0, pk_vstart} + 9'd1;
@@ -145,6 +155,28 @@ module vtu_seg_check (
     end
   end
 
+  // Device-memory trim. A device piece that starts at vstart trims at
+  // vstart + 1 when it holds that element, and not at all otherwise.
+  // Element vstart + 1 touches the page, so its offset from the page start
+  // lies between -64 and 4095 and 13 bits of the step give it exactly. A
+  // negative offset means it starts on the page before.
+  always_comb begin
+    for (int i = 0; i < 3; i++) begin
+      device_trim[i]   = pc_valid[i] & pk_fof & device[i] & (past_start[i] | has_second[i]);
+      stop[i]          = bad[i] | device_trim[i];
+      stop_second[i]   = ~bad[i] & at_start[i];
+      stop_elem[i]     = stop_second[i] ? second_elem[7:0] : first[i];
+      stop_elem_m1[i]  = stop_second[i] ? pk_vstart : first_m1[i];
+      second_offset[i] = {1'b0, va[i][11:0]} - 13'(pc_head[6*i +: 6]) + pk_step;
+      stop_va[i]       = va[i];
+      if (stop_second[i]) begin
+        stop_va[i][11:0] = second_offset[i][12] ? 12'd0 : second_offset[i][11:0];
+      end
+      stop_cause[i]    = bad[i] ? piece_cause[i] : 2'd3;
+      stop_trims[i]    = ~bad[i] | past_start[i];
+    end
+  end
+
   // -------------------------------------------------------------------------
   // Trim point
   // -------------------------------------------------------------------------
@@ -164,21 +196,21 @@ module vtu_seg_check (
   logic [1:0]       hit_cause;
   logic             hit_trims;
 
-  // First faulting piece in packet order
-  assign fault_sel[0] = bad[0];
-  assign fault_sel[1] = bad[1] & ~bad[0];
-  assign fault_sel[2] = bad[2] & ~bad[1] & ~bad[0];
+  // First faulting or device piece in packet order
+  assign fault_sel[0] = stop[0];
+  assign fault_sel[1] = stop[1] & ~stop[0];
+  assign fault_sel[2] = stop[2] & ~stop[1] & ~stop[0];
 
-  // An earlier fault of the operation masks every later one
+  // An earlier trim point of the operation masks every later one
   assign seen = trim_done & ~pk_op_first;
-  assign hit  = (|bad) & ~seen;
+  assign hit  = (|stop) & ~seen;
 
   // Compares against every candidate point, ahead of the select
   always_comb begin
     for (int i = 0; i < 3; i++) begin
       for (int j = 0; j < 3; j++) begin
-        first_ge[i][j] = first[i] >= first[j];
-        last_ge[i][j]  = last[i] >= first[j];
+        first_ge[i][j] = first[i] >= stop_elem[j];
+        last_ge[i][j]  = last[i] >= stop_elem[j];
       end
       first_ge_old[i] = first[i] >= trim_elem;
       last_ge_old[i]  = last[i] >= trim_elem;
@@ -192,11 +224,11 @@ module vtu_seg_check (
     hit_cause   = '0;
     hit_trims   = 1'b0;
     for (int j = 0; j < 3; j++) begin
-      hit_elem    = hit_elem | ({8{fault_sel[j]}} & first[j]);
-      hit_elem_m1 = hit_elem_m1 | ({8{fault_sel[j]}} & first_m1[j]);
-      hit_va      = hit_va | ({48{fault_sel[j]}} & va[j]);
-      hit_cause   = hit_cause | ({2{fault_sel[j]}} & piece_cause[j]);
-      hit_trims   = hit_trims | (fault_sel[j] & past_start[j]);
+      hit_elem    = hit_elem | ({8{fault_sel[j]}} & stop_elem[j]);
+      hit_elem_m1 = hit_elem_m1 | ({8{fault_sel[j]}} & stop_elem_m1[j]);
+      hit_va      = hit_va | ({48{fault_sel[j]}} & stop_va[j]);
+      hit_cause   = hit_cause | ({2{fault_sel[j]}} & stop_cause[j]);
+      hit_trims   = hit_trims | (fault_sel[j] & stop_trims[j]);
     end
   end
 
@@ -228,7 +260,7 @@ module vtu_seg_check (
     end else if (take) begin
       c_valid   <= 1'b1;
       trim_hit  <= hit;
-      trim_done <= seen | (|bad);
+      trim_done <= seen | (|stop);
     end else if (advance) begin
       c_valid   <= 1'b0;
     end
@@ -241,7 +273,7 @@ module vtu_seg_check (
     end
   end
 
-  // Device bit and the two start flags stay for the metal-only trim change
+  // Device bit and the two start flags of each piece
   (* keep *) logic [2:0] trim_at_start;
   (* keep *) logic [2:0] trim_has_second;
 
diff --git a/rtl/vtu_seg_former.sv b/rtl/vtu_seg_former.sv
index 7efb681..810f375 100644
--- a/rtl/vtu_seg_former.sv
+++ b/rtl/vtu_seg_former.sv
@@ -22,6 +22,7 @@ module vtu_seg_former #(
   input  logic                  pk_overlap,
   input  logic [7:0]            pk_vstart,
   input  logic [5:0]            pk_size_m1,
+  input  logic [12:0]           pk_step,
   input  logic                  pk_op_first,
   input  logic                  pk_op_end,
   input  logic                  pk_op_empty,
@@ -120,6 +121,7 @@ module vtu_seg_former #(
     .pk_overlap   (pk_overlap),
     .pk_vstart    (pk_vstart),
     .pk_size_m1   (pk_size_m1),
+    .pk_step      (pk_step),
     .pk_op_first  (pk_op_first),
     .pk_op_end    (pk_op_end),
     .pc_valid     (pc_valid),
diff --git a/rtl/vtu_sequencer.sv b/rtl/vtu_sequencer.sv
index c790381..622a2d6 100644
--- a/rtl/vtu_sequencer.sv
+++ b/rtl/vtu_sequencer.sv
@@ -168,6 +168,7 @@ module vtu_sequencer
     op_info_q.overlap  <= rd_word.overlap;
     op_info_q.vstart   <= rd_word.vstart;
     op_info_q.size_m1  <= 6'(rd_size - 7'd1);
+    op_info_q.step     <= rd_word.strided ? rd_word.stride[12:0] : 13'(rd_size);
     op_info_q.asid     <= rd_word.asid;
     op_unit_q          <= ~rd_word.strided;
     op_empty_q         <= rd_count == 9'd0;
diff --git a/rtl/vtu_xlate_path.sv b/rtl/vtu_xlate_path.sv
index 78d6be6..2e1716f 100644
--- a/rtl/vtu_xlate_path.sv
+++ b/rtl/vtu_xlate_path.sv
@@ -54,6 +54,7 @@ module vtu_xlate_path
   output logic              pk_overlap,
   output logic [7:0]        pk_vstart,
   output logic [5:0]        pk_size_m1,
+  output logic [12:0]       pk_step,
   output logic              pk_op_first,
   output logic              pk_op_end,
   output logic              pk_op_empty,
@@ -551,6 +552,7 @@ module vtu_xlate_path
   logic          t_overlap_q;
   logic [7:0]    t_vstart_q;
   logic [5:0]    t_size_m1_q;
+  logic [12:0]   t_step_q;
   packet_t       t_pkt_q;
   logic [1:0]    t_tr_valid_q;
   xlate_t [1:0]  t_tr_q;
@@ -583,6 +585,7 @@ module vtu_xlate_path
     t_overlap_q <= t_op.overlap;
     t_vstart_q  <= t_op.vstart;
     t_size_m1_q <= t_op.size_m1;
+    t_step_q    <= t_op.step;
     if (take_short) begin
       t_pkt_q      <= short_pkt;
       t_tr_valid_q <= pages_used(short_pkt.pc);
@@ -604,6 +607,7 @@ module vtu_xlate_path
   assign pk_overlap  = t_overlap_q;
   assign pk_vstart   = t_vstart_q;
   assign pk_size_m1  = t_size_m1_q;
+  assign pk_step     = t_step_q;
   assign pk_op_first = t_pkt_q.op_first;
   assign pk_op_end   = t_pkt_q.op_end;
   assign pk_op_empty = t_pkt_q.op_empty;
