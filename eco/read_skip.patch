Release 1.4: view reads skipped when the word is already held.
Applied by make after eco/sram_idle.patch, to the same copy of the RTL and testbench.
The skip is a parameter of bp_sram_512x64, off by default and set only in bp_view_store,
so the band banks and the cosine table build as in release 1.2.

--- a/rtl/bp_sram_512x64.sv
+++ b/rtl/bp_sram_512x64.sv
@@ -1,6 +1,10 @@
 // View and band SRAM, 512 x 64
 
-module bp_sram_512x64 (
+module bp_sram_512x64 #(
+  // Hold back a read whose word the macro already holds. Off by default: only
+  // the view store sets it, so the band banks keep every read.
+  parameter bit SKIP_HELD_READS = 1'b0
+) (
   input  logic        clk,
   input  logic        test_mode,
   input  logic        men,
@@ -11,6 +15,7 @@
 );
 
   logic        request_men;
+  logic        request_skip;
   logic        request_wen;
   logic [8:0]  request_addr;
   logic [63:0] request_din;
@@ -28,13 +33,27 @@
     request_din <= din;
   end
 
+  // Skip a read of the word that the access in flight reads. The macro holds
+  // its output while its enable is low, so over a run of skipped reads it
+  // still holds the word at request_addr, which the capture registers at its
+  // pins take again. A write or an idle cycle ends the run, and the next read
+  // is issued. The register has no reset, like the other request registers:
+  // in reset men is 0, so the first rising edge clears it.
+  if (SKIP_HELD_READS) begin : g_skip
+    always_ff @(posedge clk) begin
+      request_skip <= men & ~wen & request_men & ~request_wen & (addr == request_addr);
+    end
+  end else begin : g_no_skip
+    assign request_skip = 1'b0;
+  end
+
   // The macro runs on the falling edge, half a cycle after the request
   // registers, which gives hold margin without buffers.
   assign macro_clk = ~clk;
 
   RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
     .A_CLK       (macro_clk),
-    .A_MEN       (request_men & ~test_mode),
+    .A_MEN       (request_men & ~request_skip & ~test_mode),
     .A_WEN       (request_wen),
     .A_REN       (~request_wen),
     .A_ADDR      (request_addr),
--- a/rtl/bp_view_store.sv
+++ b/rtl/bp_view_store.sv
@@ -134,7 +134,7 @@
     assign even_address = write_slot ? stage_address : even_read_address;
     assign odd_address = write_slot ? stage_address : odd_read_address;
 
-    bp_sram_512x64 u_even (
+    bp_sram_512x64 #(.SKIP_HELD_READS(1'b1)) u_even (
       .clk       (clk),
       .test_mode (test_mode),
       .men  (men),
@@ -144,7 +144,7 @@
       .dout (even_word[pair])
     );
 
-    bp_sram_512x64 u_odd (
+    bp_sram_512x64 #(.SKIP_HELD_READS(1'b1)) u_odd (
       .clk       (clk),
       .test_mode (test_mode),
       .men  (men),
