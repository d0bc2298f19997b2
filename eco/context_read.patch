--- a/rtl/pie_ingress.sv
+++ b/rtl/pie_ingress.sv
@@ -427,11 +427,14 @@ module pie_ingress (
         end
     end
 
+    // The read register holds a packet's start state until its first beat has left the
+    // checker, so only the dispatch of a packet that read sets the flag, and only its release
+    // clears it.
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             context_busy <= 1'b0;
-        end else if (dispatched) begin
-            context_busy <= dispatched_load;
+        end else if (dispatched && dispatched_load) begin
+            context_busy <= 1'b1;
         end else if (context_release) begin
             context_busy <= 1'b0;
         end
