--- a/rtl/pie_ingress.sv
+++ b/rtl/pie_ingress.sv
@@ -542,6 +542,9 @@
     assign busy   = pin_valid || (fifo_level != 5'd0) || head_present || request_pending
                     || response_valid || descriptor_valid || desc_req_valid || dispatched
                     || (flight_level != 4'd0);
-    assign active = busy || in_tready || (ready_next != in_tready) || context_busy;
+    // A raised tready alone leaves the unit clock stopped, so the gate opens for an accepted
+    // beat. The BIST clear of the chain flag comes a cycle before BIST runs, when an idle
+    // unit would otherwise miss it.
+    assign active = busy || accept || bist_clear || (ready_next != in_tready) || context_busy;
 
 endmodule
