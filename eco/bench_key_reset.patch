--- a/tb/README.rst
+++ b/tb/README.rst
@@ -112,7 +112,9 @@
                  writes to SCRATCH and to KEY_DATA1 whose setup phase begins at each rising edge
                  of ``pclk`` from edge -2 to edge 5, where edge 1 is the first after ``presetn``
                  rises. Each is read back with its value while the other register reads zero.
-                 The master keeps ``apb_psel`` up through the reset for these writes
+                 The master keeps ``apb_psel`` up through the reset for these writes. Last, 273
+                 trials in which an APB reset of five ``pclk`` cycles meets a write of key 5 while
+                 the core registers wait after a 4-cycle core reset (see below)
 ``bist``         a lone 16-byte packet into an idle pipe, BIST starts refused with pipes enabled
                  and with beats held in a disabled pipe, refused while a disabled pipe has taken
                  part of a packet and its source pauses for 40 cycles, and accepted once that
@@ -169,6 +171,19 @@
 new key. A key is probed by one packet through ``u_rx0`` and one through ``u_tx0``, which must
 show the same version.
 
+In the key write sweep of ``apb_reset``, times are counted from t0, where ``rst_n`` rises, and
+``pclk`` is placed with its rising edges 3.65, 4.85 or 6.2 ns after t0 (modulo 10 ns). At each
+phase ``presetn`` falls 0 to 45 ns after t0 in steps of 0.5 ns. The KEY_WRITE is set up on a
+``pclk`` edge from the last cycles of the core reset to 40 cycles after it. Of these edges, those
+whose access phase begins before ``presetn`` falls are taken in turn, and the first edge is
+taken when ``presetn`` falls in its setup phase. No write is set up when ``presetn`` falls
+before the first edge. These phases place a ``pclk`` edge within about two core cycles of the
+end of the 31-cycle wait, where a request that the APB reset has just dropped still shows in the
+core's synchronizer. After every trial one packet through ``u_rx0`` and one through ``u_tx0``
+must show the whole old or the whole new key, the same version on both, and every phase must
+give both versions. A cleared entry, which passes packets unchanged, fails the run with the
+phase and both times.
+
 Checks in every run
 -------------------
 
--- a/tb/pie_top_tb.sv
+++ b/tb/pie_top_tb.sv
@@ -25,6 +25,7 @@
     localparam int KEY_PROBE   = 20;
     localparam int KEY_STEADY  = 21;
     localparam int KEY_RELOAD  = 'h3C;
+    localparam int KEY_CUT     = 5;
 
     // clocks and resets
 
@@ -2101,6 +2102,7 @@
         apb_check(SCRATCH, 32'h0);
 
         apb_reset_writes();
+        key_write_cut_sweep();
     endtask
 
     // rising edges of pclk numbered from the first after presetn rose, which is edge 1
@@ -2152,6 +2154,151 @@
         end
     endtask
 
+    function automatic string version_name(int version);
+        case (version)
+            0:       return "old";
+            1:       return "new";
+            2:       return "cleared (packets passed unchanged)";
+            default: return "neither old, new nor cleared";
+        endcase
+    endfunction
+
+    // As probe, with the cleared entry as a third version. Its conversion puts the model's pass
+    // counter back, so the counters still follow the old and new versions.
+    task automatic probe_cut(int index, key_t old_key, key_t new_key, output int versions[2]);
+        expected_packet expected[2];
+        for (int d = 0; d < 2; d++) begin
+            flow             f      = new(4 * d, index, old_key, 250, random_tag());
+            longint unsigned passed = models[4 * d].error_count[3];
+            input_packet     packet;
+            conversion       cleared;
+            f.build(1, rng);
+            packet  = f.take(f.remaining(), rng);
+            cleared = models[4 * d].convert(decode_key(128'h0), packet.tuser, packet.bytes);
+            models[4 * d].error_count[3] = passed;
+            expected[d] = send_either(packet, old_key, new_key);
+            expected[d].alternatives.push_back(cleared);
+        end
+        wait_done(expected[0]);
+        wait_done(expected[1]);
+        versions = '{expected[0].matched, expected[1].matched};
+    endtask
+
+    // Key writes cut short by an apb reset while the core registers wait after a 4-cycle core
+    // reset. Times are taken from t0, where rst_n rises, and the pclk phase is the offset of the
+    // rising edges of pclk from t0. The write is set up on one of those edges from the last cycles
+    // of the reset to 40 cycles after it, and presetn falls 0 to 45 ns after t0 for 5 pclk cycles.
+    task automatic key_write_cut_sweep();
+        real       phases[3] = '{3.65, 4.85, 6.2};
+        key_t      current   = probe_key(40);
+        int        version   = 41;
+        int        versions[2];
+        bit [31:0] data;
+        bit        error;
+        bit        aborted;
+        string     ending;
+
+        wait_drained();
+        write_key(KEY_CUT, current);
+        load_key_data(probe_key(version));
+
+        foreach (phases[k]) begin
+            int    outcomes[2] = '{default: 0};
+            string misses      = "";
+
+            for (int step = 0; step <= 90; step++) begin
+                key_t    fresh  = probe_key(version++);
+                realtime offset = 0.5 * step;
+                realtime starts[$];
+                int      ready[$];
+                realtime t0;
+                realtime start;
+                int      chosen = -1;
+
+                // setup edges, then the one used: one whose access phase begins before presetn
+                // falls, taken in turn, else the first if presetn falls in its setup phase
+                @(negedge clk);
+                t0 = $realtime + 24.0 * period_ns;
+                for (real edge_ns = t0 + phases[k] - 10.0; edge_ns <= t0 + 40.0 * period_ns; edge_ns += 10.0)
+                    if (edge_ns >= t0 - 4.0 * period_ns)
+                        starts.push_back(edge_ns);
+                foreach (starts[j])
+                    if (starts[j] + 10.0 < t0 + offset)
+                        ready.push_back(j);
+                if (ready.size() != 0)
+                    chosen = ready[step % ready.size()];
+                else if (starts[0] < t0 + offset)
+                    chosen = 0;
+                start = chosen < 0 ? 0.0 : starts[chosen] - t0;
+
+                error   = 0;
+                aborted = 1;
+                fork
+                    begin
+                        repeat (20) @(negedge clk);
+                        rst_n = 0;
+                        repeat (4) @(negedge clk);
+                        rst_n = 1;
+                    end
+                    begin
+                        apb_at(starts[0]);
+                        if (chosen >= 0) begin
+                            repeat (chosen) @(negedge pclk);
+                            apb_access(1, KEY_WRITE, KEY_CUT, 4'hF, data, error, aborted);
+                        end
+                    end
+                    begin
+                        #(t0 + offset - $realtime);
+                        presetn = 0;
+                        repeat (5) @(posedge pclk);
+                        @(negedge pclk);
+                        presetn = 1;
+                    end
+                join
+
+                // probe while the next key data is loaded
+                reenable(32'h0000_0011);
+                fork
+                    probe_cut(KEY_CUT, current, fresh, versions);
+                    load_key_data(probe_key(version));
+                join
+                if (versions[0] != 0 || versions[1] != 0)
+                    key_writes++;
+                // a string variable, since a ternary of literals pads the shorter one
+                if (aborted)
+                    ending = "cut short";
+                else if (error)
+                    ending = "refused";
+                else
+                    ending = "answered OKAY";
+                if (versions[0] != versions[1] || versions[0] < 0 || versions[0] > 1
+                    || (!aborted && !error && versions[0] != 1)) begin
+                    fail($sformatf("key %0d written with an apb reset across it: pclk phase %0.2f ns, %s, presetn falling at t0+%0.2f ns, receive copy %s, transmit copy %s",
+                                   KEY_CUT, phases[k],
+                                   chosen < 0 ? "no write set up before it"
+                                   : $sformatf("write set up at t0%s%0.2f ns and %s", start < 0.0 ? "-" : "+",
+                                               start < 0.0 ? -start : start, ending),
+                                   offset, version_name(versions[0]), version_name(versions[1])));
+                    misses = {misses, $sformatf(" %0.1f", offset)};
+                    write_key(KEY_CUT, fresh);
+                    load_key_data(probe_key(version));
+                    current = fresh;
+                end else begin
+                    outcomes[versions[0]]++;
+                    if (versions[0] == 1) begin
+                        current = fresh;
+                        key_table[KEY_CUT] = fresh;
+                    end
+                end
+            end
+
+            $display("key write cut sweep, pclk phase %0.2f ns: %0d old, %0d new, wrong at t0 +%s ns",
+                     phases[k], outcomes[0], outcomes[1], misses == "" ? " none" : misses);
+            if (outcomes[0] == 0 || outcomes[1] == 0)
+                fail($sformatf("bench: key write cut sweep at pclk phase %0.2f ns missed an outcome", phases[k]));
+        end
+    endtask
+
     task automatic bist_finish(bit expect_refused);
         bit [31:0] status;
         int        polls = 0;
