wide_memory.patch   release 1.6, each credit-buffer bank in one fakeram_256x128

Applied by make on top of counted_beats.patch and bank_clock_gating.patch, to
a copy of rtl/, tb/ and design.json in build/wide/tree. Each bank of a tunnel
is one 256x128 macro behind its bank clock gate, in place of a low and a high
256x64 macro; the entries, the schedule and every port stay as they are.

diff --git a/design.json b/design.json
index 26f503b..2cb75ee 100644
--- a/design.json
+++ b/design.json
@@ -4,7 +4,7 @@
     "rtl/bam_sync.sv",
     "rtl/bam_reset_sync.sv",
     "rtl/bam_clock_gate.sv",
-    "rtl/bam_sram_256x64.sv",
+    "rtl/bam_sram_256x128.sv",
     "rtl/bam_ingress.sv",
     "rtl/bam_credit.sv",
     "rtl/bam_buffer.sv",
@@ -51,7 +51,7 @@
       "+test=credit_fault"
     ]
   },
-  "macros": ["fakeram_256x64"],
+  "macros": ["fakeram_256x128"],
   "spec": "doc/spec.rst",
   "model": "model/dp_bam_model.py",
   "platform": "asap7",
diff --git a/rtl/bam_buffer.sv b/rtl/bam_buffer.sv
index fcc7ea2..3c15bc1 100644
--- a/rtl/bam_buffer.sv
+++ b/rtl/bam_buffer.sv
@@ -111,15 +111,13 @@ module bam_buffer (
   // --------------------------------------------------------------------------
   // SRAM banks
   // --------------------------------------------------------------------------
-  logic [63:0] even_low_data;
-  logic [63:0] even_high_data;
-  logic [63:0] odd_low_data;
-  logic [63:0] odd_high_data;
-  logic        even_clk;
-  logic        odd_clk;
-
-  // A bank's macros take a clock edge only where the bank is enabled, so the
-  // gate passes exactly the edges at which the macros act on it.
+  logic [127:0] even_data;
+  logic [127:0] odd_data;
+  logic         even_clk;
+  logic         odd_clk;
+
+  // A bank's macro takes a clock edge only where the bank is enabled, so the
+  // gate passes exactly the edges at which the macro acts on it.
   bam_clock_gate u_even_gate (
     .clk         (clk),
     .enable      (even_enable),
@@ -134,40 +132,23 @@ module bam_buffer (
     .gated_clk   (odd_clk)
   );
 
-  bam_sram_256x64 u_even_low (
-    .clk        (even_clk),
-    .enable     (even_enable),
-    .write      (write_even),
-    .address    (even_address),
-    .write_data (write_data_q[63:0]),
-    .read_data  (even_low_data)
-  );
-
-  bam_sram_256x64 u_even_high (
+  // Each bank is one 256x128 macro, which holds the whole entry.
+  bam_sram_256x128 u_even (
     .clk        (even_clk),
     .enable     (even_enable),
     .write      (write_even),
     .address    (even_address),
-    .write_data (write_data_q[127:64]),
-    .read_data  (even_high_data)
-  );
-
-  bam_sram_256x64 u_odd_low (
-    .clk        (odd_clk),
-    .enable     (odd_enable),
-    .write      (write_odd),
-    .address    (odd_address),
-    .write_data (write_data_q[63:0]),
-    .read_data  (odd_low_data)
+    .write_data (write_data_q),
+    .read_data  (even_data)
   );
 
-  bam_sram_256x64 u_odd_high (
+  bam_sram_256x128 u_odd (
     .clk        (odd_clk),
     .enable     (odd_enable),
     .write      (write_odd),
     .address    (odd_address),
-    .write_data (write_data_q[127:64]),
-    .read_data  (odd_high_data)
+    .write_data (write_data_q),
+    .read_data  (odd_data)
   );
 
   // --------------------------------------------------------------------------
@@ -214,7 +195,7 @@ module bam_buffer (
   always_ff @(posedge clk) begin
     for (int slot = 0; slot < 2; slot++) begin
       if (read_issued && slot_write == slot[0]) begin
-        slot_data[slot]  <= read_bank ? {odd_high_data, odd_low_data} : {even_high_data, even_low_data};
+        slot_data[slot]  <= read_bank ? odd_data : even_data;
         slot_first[slot] <= read_first;
       end
     end
diff --git a/rtl/bam_sram_256x128.sv b/rtl/bam_sram_256x128.sv
new file mode 100644
index 0000000..94b5ce8
--- /dev/null
+++ b/rtl/bam_sram_256x128.sv
@@ -0,0 +1,22 @@
+// ----------------------------------------------------------------------------
+// bam_sram_256x128.sv   single-port 256x128 SRAM macro wrapper
+// ----------------------------------------------------------------------------
+module bam_sram_256x128 (
+  input  logic         clk,
+  input  logic         enable,
+  input  logic         write,
+  input  logic [7:0]   address,
+  input  logic [127:0] write_data,
+  output logic [127:0] read_data
+);
+
+  fakeram_256x128 u_macro (
+    .clk     (clk),
+    .ce_in   (enable),
+    .we_in   (write),
+    .addr_in (address),
+    .wd_in   (write_data),
+    .rd_out  (read_data)
+  );
+
+endmodule
