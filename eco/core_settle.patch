--- a/rtl/pie_core_regs.sv
+++ b/rtl/pie_core_regs.sv
@@ -34,7 +34,9 @@ module pie_core_regs (
     localparam logic [6:0] BIST_FAIL = 7'h12;
 
     logic        request_sync;
-    logic        first_sample;
+    logic [4:0]  settle_count;
+    logic        settled;
+    logic        held_over;
     logic        capture;
     logic        busy;
     logic        execute;
@@ -56,8 +58,20 @@ module pie_core_regs (
         .data_out (request_sync)
     );
 
+    // After a core reset no request is taken for 31 cycles. An answer that the apb side saw
+    // acknowledged before the reset is loaded there within three pclk edges, and a refusal
+    // of the same request must not overwrite it meanwhile.
+    assign settled = &settle_count;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n)
+            settle_count <= 5'd0;
+        else if (!settled)
+            settle_count <= settle_count + 5'd1;
+    end
+
     // handshake
-    assign capture = request_sync & ~acknowledge & ~busy;
+    assign capture = request_sync & ~acknowledge & ~busy & settled;
 
     // a key write is acknowledged in the cycle that the copies store it, so that
     // a core reset can never cancel a key write that was already reported done
@@ -65,13 +79,13 @@ module pie_core_regs (
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            first_sample <= 1'b1;
+            held_over <= 1'b1;
             busy <= 1'b0;
             execute <= 1'b0;
             key_commit <= 1'b0;
             acknowledge <= 1'b0;
         end else begin
-            first_sample <= 1'b0;
+            held_over <= held_over & request_sync;
             execute <= capture;
             key_commit <= key_write;
             if (capture)
@@ -85,11 +99,11 @@ module pie_core_regs (
         end
     end
 
-    // the apb side holds these while the request is up; a request already up
-    // at the first sample after reset may predate the reset, so it is refused
+    // the apb side holds these while the request is up; a request that has been up
+    // since the reset may predate it, so it is refused
     always_ff @(posedge clk) begin
         if (capture) begin
-            stale <= first_sample;
+            stale <= held_over;
             write <= request_write;
             address <= request_address;
             data <= request_data;
