--- a/rtl/pie_core_regs.sv
+++ b/rtl/pie_core_regs.sv
@@ -34,6 +34,8 @@
     localparam logic [6:0] BIST_FAIL = 7'h12;
 
     logic        request_sync;
+    logic        request_seen;
+    logic        request_rise;
     logic [4:0]  settle_count;
     logic        settled;
     logic        held_over;
@@ -58,6 +60,20 @@
         .data_out (request_sync)
     );
 
+    // KEY_DATA is loaded in the first cycle that the request shows, while the apb side holds it.
+    // A request can then wait out the settling below, and an apb reset may drop it and clear
+    // KEY_DATA meanwhile, with the synchronizer still showing it for two cycles.
+    always_ff @(posedge clk) begin
+        request_seen <= request_sync;
+    end
+
+    assign request_rise = request_sync & ~request_seen;
+
+    always_ff @(posedge clk) begin
+        if (request_rise)
+            key_data <= request_key;
+    end
+
     // After a core reset no request is taken for 31 cycles. An answer that the apb side saw
     // acknowledged before the reset is loaded there within three pclk edges, and a refusal
     // of the same request must not overwrite it meanwhile.
@@ -135,10 +151,8 @@
     end
 
     always_ff @(posedge clk) begin
-        if (key_update) begin
+        if (key_update)
             key_index <= data[7:0];
-            key_data <= request_key;
-        end
     end
 
     assign counter_index = address[4:0];
