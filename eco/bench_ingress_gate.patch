--- a/tb/pie_top_tb.sv
+++ b/tb/pie_top_tb.sv
@@ -2184,6 +2184,7 @@
         flow            f;
         flow            open_flows[8];
         flow            lone;
+        flow            chained[8];
         bit [31:0]      status;
         expected_packet expected;
         expected_packet lone_expected;
@@ -2247,9 +2248,35 @@
         wait_drained();
         wait_cycles(50);
 
+        // a flow of each pipe left chained into the next BIST
+        set_ctrl(32'h0000_00FF);
+        @(negedge clk);
+        for (int p = 0; p < 8; p++) begin
+            chained[p] = new_flow(p, KEY_MAIN, 10, 2, random_tag());
+            expected = send(chained[p].take(100, rng));
+        end
+        wait_drained();
+        set_ctrl(32'h0);
+        wait_cycles(50);
+
         // accepted once every pipe is idle and disabled
         apb_write(BIST_CTRL, 32'h1);
         bist_wait();
+
+        // the next packet of each chained flow finds its context cleared and passes unchanged
+        write_key(KEY_MAIN, main_key());
+        set_ctrl(32'h0000_00FF);
+        @(negedge clk);
+        for (int p = 0; p < 8; p++) begin
+            expected = send(chained[p].take(40, rng));
+            if (!expected.alternatives[0].tuser[CONTEXT_INVALID])
+                fail("bench: chained flow expected to find its context invalid after BIST");
+        end
+        wait_drained();
+        check_counters();
+        set_ctrl(32'h0);
+        wait_cycles(50);
+
         bist_end_starts();
         bist_core_resets();
         bist_apb_reset();
