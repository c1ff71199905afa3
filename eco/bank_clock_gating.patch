bank_clock_gating.patch   release 1.3, each SRAM bank's clock gated on its enable

Applied by make on top of counted_beats.patch, to a copy of rtl/, tb/ and
design.json in build/bank/tree.

diff --git a/rtl/bam_buffer.sv b/rtl/bam_buffer.sv
--- a/rtl/bam_buffer.sv
+++ b/rtl/bam_buffer.sv
@@ -3,6 +3,7 @@
 // ----------------------------------------------------------------------------
 module bam_buffer (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         reset,
   input  logic         write_valid,
   input  logic [127:0] write_data,
@@ -114,9 +115,27 @@
   logic [63:0] even_high_data;
   logic [63:0] odd_low_data;
   logic [63:0] odd_high_data;
+  logic        even_clk;
+  logic        odd_clk;
+
+  // A bank's macros take a clock edge only where the bank is enabled, so the
+  // gate passes exactly the edges at which the macros act on it.
+  bam_clock_gate u_even_gate (
+    .clk         (clk),
+    .enable      (even_enable),
+    .test_enable (test_enable),
+    .gated_clk   (even_clk)
+  );
+
+  bam_clock_gate u_odd_gate (
+    .clk         (clk),
+    .enable      (odd_enable),
+    .test_enable (test_enable),
+    .gated_clk   (odd_clk)
+  );
 
   bam_sram_256x64 u_even_low (
-    .clk        (clk),
+    .clk        (even_clk),
     .enable     (even_enable),
     .write      (write_even),
     .address    (even_address),
@@ -125,7 +144,7 @@
   );
 
   bam_sram_256x64 u_even_high (
-    .clk        (clk),
+    .clk        (even_clk),
     .enable     (even_enable),
     .write      (write_even),
     .address    (even_address),
@@ -134,7 +153,7 @@
   );
 
   bam_sram_256x64 u_odd_low (
-    .clk        (clk),
+    .clk        (odd_clk),
     .enable     (odd_enable),
     .write      (write_odd),
     .address    (odd_address),
@@ -143,7 +162,7 @@
   );
 
   bam_sram_256x64 u_odd_high (
-    .clk        (clk),
+    .clk        (odd_clk),
     .enable     (odd_enable),
     .write      (write_odd),
     .address    (odd_address),
diff --git a/rtl/bam_clock_gate.sv b/rtl/bam_clock_gate.sv
--- a/rtl/bam_clock_gate.sv
+++ b/rtl/bam_clock_gate.sv
@@ -1,5 +1,5 @@
 // ----------------------------------------------------------------------------
-// bam_clock_gate.sv   regional clock gate on the kit ICG cell
+// bam_clock_gate.sv   clock gate on the kit ICG cell
 // ----------------------------------------------------------------------------
 module bam_clock_gate (
   input  logic clk,
diff --git a/rtl/dp_bam.sv b/rtl/dp_bam.sv
--- a/rtl/dp_bam.sv
+++ b/rtl/dp_bam.sv
@@ -290,6 +290,7 @@
 
     bam_buffer u_buffer (
       .clk           (tunnel_clk[n]),
+      .test_enable   (scan_en),
       .reset         (reset),
       .write_valid   (write_valid[n]),
       .write_data    (write_data),
