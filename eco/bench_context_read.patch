--- a/tb/pie_top_tb.sv
+++ b/tb/pie_top_tb.sv
@@ -24,6 +24,7 @@
     localparam int KEY_SPARE   = 9;
     localparam int KEY_PROBE   = 20;
     localparam int KEY_STEADY  = 21;
+    localparam int KEY_RELOAD  = 'h3C;
 
     // clocks and resets
 
@@ -1298,6 +1299,112 @@
         return empty;
     endfunction
 
+    // The output takes one beat in eight or twelve, so that a packet's first beat is still on its
+    // way to the checker when later packets are dispatched. Packets that read no context stand
+    // between two that do, and the second read must wait until the checker has taken the start
+    // state of the first.
+    task automatic reload_cases();
+        flow            x[8];
+        flow            z[8];
+        flow            w[8];
+        expected_packet first[8];
+        expected_packet second[8];
+        expected_packet between[8][$];
+        expected_packet expected;
+
+        write_key(KEY_RELOAD, make_key(0, 1, 0, 0, 1, 1, 3'b111, 16'h3C5A, 16'hFFFF, 32'h0));
+
+        // x, z, x, passed, x, w, z with z's split pi wrong in every field
+        for (int p = 0; p < 8; p++) begin
+            ready_period[p] = 8;
+            x[p] = new_flow(p, KEY_RELOAD, 1, 2, random_tag());
+            z[p] = new_flow(p, KEY_RELOAD, 2, 1, random_tag());
+            w[p] = new_flow(p, KEY_RELOAD, 0, 1, random_tag());
+            z[p].corrupt(0, 0);
+            z[p].corrupt(0, 1);
+            z[p].corrupt(0, 2);
+            expected = send(x[p].take(509, rng));
+            expected = send(z[p].take(516, rng));
+            expected = send(x[p].take(10, rng));
+            expected = send(raw_packet(p, KEY_DISABLED, 3, 0, 1, 100, rng));
+            first[p] = send(x[p].take(1, rng));
+            between[p].delete();
+            between[p].push_back(send(w[p].take(2, rng)));
+            second[p] = send(z[p].take(3, rng));
+        end
+        check_reload(first, second, between);
+        finish_flows(x, z, w);
+
+        // x, z, passed, x, w, z with x's whole pi in its second packet
+        for (int p = 0; p < 8; p++) begin
+            ready_period[p] = 12;
+            x[p] = new_flow(p, KEY_RELOAD, 1, 2, random_tag());
+            z[p] = new_flow(p, KEY_RELOAD, 2, 1, random_tag());
+            w[p] = new_flow(p, KEY_RELOAD, 0, 1, random_tag());
+            expected = send(x[p].take(510, rng));
+            expected = send(z[p].take(300, rng));
+            expected = send(raw_packet(p, KEY_DISABLED, 3, 0, 1, 100, rng));
+            first[p] = send(x[p].take(10, rng));
+            between[p].delete();
+            between[p].push_back(send(w[p].take(2, rng)));
+            second[p] = send(z[p].take(3, rng));
+        end
+        check_reload(first, second, between);
+        finish_flows(x, z, w);
+
+        // x's split pi wrong in its guard and application tag, and between the reads a same-flow
+        // continuation or a passed packet, alone or followed by a flow start
+        for (int v = 0; v < 4; v++) begin
+            for (int p = 0; p < 8; p++) begin
+                ready_period[p] = 12;
+                x[p] = new_flow(p, KEY_RELOAD, 1, 2, random_tag());
+                z[p] = new_flow(p, KEY_RELOAD, 2, 1, random_tag());
+                w[p] = new_flow(p, KEY_RELOAD, 0, 1, random_tag());
+                x[p].corrupt(0, 0);
+                x[p].corrupt(0, 1);
+                expected = send(x[p].take(516, rng));
+                expected = send(z[p].take(20, rng));
+                expected = send(raw_packet(p, KEY_DISABLED, 3, 0, 1, 100, rng));
+                first[p] = send(x[p].take(6, rng));
+                between[p].delete();
+                if (v % 2 == 0)
+                    between[p].push_back(send(x[p].take(3, rng)));
+                else
+                    between[p].push_back(send(raw_packet(p, KEY_DISABLED, 4, 0, 1, 16, rng)));
+                if (v >= 2)
+                    between[p].push_back(send(w[p].take(2, rng)));
+                second[p] = send(z[p].take(5, rng));
+            end
+            check_reload(first, second, between);
+        end
+        finish_flows(x, z, w);
+    endtask
+
+    // the stimulus must read where the case says so
+    function automatic void check_reload(expected_packet first[8], expected_packet second[8],
+                                         expected_packet between[8][$]);
+        for (int p = 0; p < 8; p++) begin
+            if (!first[p].alternatives[0].context_read || !second[p].alternatives[0].context_read)
+                fail($sformatf("bench: reload case on %s misses a context read", pipe_name(p)));
+            for (int i = 0; i < between[p].size(); i++)
+                if (between[p][i].alternatives[0].context_read)
+                    fail($sformatf("bench: reload case on %s reads between the reads", pipe_name(p)));
+        end
+    endfunction
+
+    // the rest of each flow with a free output, which reads back what the slow case stored
+    task automatic finish_flows(flow x[8], flow z[8], flow w[8]);
+        expected_packet expected;
+        wait_drained();
+        for (int p = 0; p < 8; p++) begin
+            ready_period[p] = 0;
+            expected = send(x[p].take(x[p].remaining(), rng));
+            expected = send(z[p].take(z[p].remaining(), rng));
+            expected = send(w[p].take(w[p].remaining(), rng));
+        end
+        wait_drained();
+    endtask
+
     task automatic test_splits();
         int   keys[$];
         flow  f;
@@ -1415,6 +1522,7 @@
         wait_drained();
         for (int p = 0; p < 8; p++)
             ready_period[p] = 0;
+        reload_cases();
         check_counters();
     endtask
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -73,7 +73,13 @@
                  takes one beat in sixteen, so that A's write-back is outstanding at its next
                  packet, with B's context differing from A's in bit 2 only, B writing nothing
                  back and B's output guard type differing from A's. A packet ending inside a PI
-                 field after a mismatch, followed by a new flow whose first PI is clean
+                 field after a mismatch, followed by a new flow whose first PI is clean. Last, on
+                 all eight pipes with the output taking one beat in eight or twelve, a packet that
+                 reads its context, packets that read none (a flow start, a passed packet, a
+                 same-flow continuation, or two of them), and a packet that reads another context
+                 before the first beat of the earlier one has left the checker. One of the two
+                 contexts holds a split PI with mismatches. The rest of each flow follows with a
+                 free output
 ``errors``       guard, application tag and reference tag errors (also in the tag's top byte
                  alone), the 0xFFFF escape, masked tag bits, checks switched off, invalid key,
                  invalid context and both, flows after a passed packet, counters and a counter
