diff --git a/doc/interface.rst b/doc/interface.rst
index 388269c..277effa 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -154,7 +154,7 @@ Port                Width  Description
 ``trim_exception``  1      1 for an exception, 0 for a fault-only-first trim
 ``trim_vl``         9      New vector length (trim), or faulting element
 ``trim_va``         48     VA of the first byte of the faulting piece
-``trim_cause``      2      1 walker fault, 2 permission fault
+``trim_cause``      2      1 walker fault, 2 permission fault, 3 device memory
 ==================  =====  ================================================
 
 2.5 Page walker interface (north)
@@ -266,7 +266,8 @@ and ignore writes. Every field resets to 0.
 ===================  =======  ====================================================
 Register             Bits     Field
 ===================  =======  ====================================================
-``CTRL``             7:0      Reserved, read-write. No function in this stepping
+``CTRL``             0        ``force_miss``: every range TLB lookup misses
+``CTRL``             7:1      Reserved, read-write. No function in this stepping
 ``STATUS``           0        ``busy``: an operation is queued, in the pipeline
                               or waiting for a walk
 ``STATUS``           1        ``flush_busy``: a flush by ASID is running
@@ -299,6 +300,11 @@ by ASID walks the 128 sets of both page TLB banks together and takes at least
 until it ends. A ``FLUSH`` write while a flush by ASID runs waits until it
 ends.
 
+While ``force_miss`` is 1, every page is translated by the page TLB and the
+walker, as if no range entry matched. A change of ``force_miss`` applies to
+every operation accepted after the response of its write. Stepping A0 has no
+``force_miss`` and keeps all of ``CTRL`` reserved.
+
 4. Translation and segments
 ===========================
 
@@ -406,8 +412,18 @@ reported.
 4.4 Device memory
 -----------------
 
-The device bit of each page is reported with its segments. In this stepping it
-does not affect trimming.
+The device bit of each page is reported with its segments. In an operation
+with ``desc_fof`` = 1, a piece on a device-memory page whose element ``d`` is
+past ``vstart`` is a device piece. When the first device piece comes before
+the faulting piece, in the order of section 4.3, or the operation has no
+faulting piece, the operation is trimmed at ``d``. A report with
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
index acac77c..955576a 100644
--- a/rtl/vtu.sv
+++ b/rtl/vtu.sv
@@ -397,6 +397,7 @@ module vtu #(
     .gclk_sub     (gclk_sub),
     .gclk_rng     (gclk_rng),
     .rst          (rst),
+    .force_miss   (ctrl_reserved[0]),
     .lookup       (lookup),
     .lookup_vpn   (lookup_vpn),
     .range_base   (range_base),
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
index 7aeba94..a7527f2 100644
--- a/rtl/vtu_seg_check.sv
+++ b/rtl/vtu_seg_check.sv
@@ -154,14 +154,12 @@ module vtu_seg_check (
     end
   end
 
-  // Device-memory trim enable. The register loads 0 in this stepping, so
-  // the trim below never acts. The A1 respin moves its D input to a spare
-  // inverter whose input is tied low, so the logic is placed and timed in
-  // A0 already.
+  // Device-memory trim enable. Its D input is a spare inverter whose input
+  // is tied low.
   logic device_trim_en;
 
   always_ff @(posedge clk) begin
-    device_trim_en <= 1'b0;
+    device_trim_en <= 1'b1;
   end
 
   // Device-memory trim. A device piece that starts at vstart trims at
