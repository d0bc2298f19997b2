--- a/tb/pie_top_tb.sv
+++ b/tb/pie_top_tb.sv
@@ -1795,6 +1795,74 @@
         probe(KEY_STEADY, probe_key(100), probe_key(100), version);
     endtask
 
+    // Short core resets swept one cycle at a time across reads of core registers. A read gives its
+    // whole answer, or an error with read data 0 when the core takes it as stale after the reset.
+    // Counted in core cycles from the setup phase, the request reaches the core at about 20, and a
+    // reset that falls after 40 leaves the response alone until the apb side has loaded it.
+    task automatic read_reset_sweep();
+        int             lengths[4] = '{4, 8, 12, 16};
+        int             answered = 0;
+        int             refused = 0;
+        bit [11:0]      address;
+        bit [31:0]      value;
+        bit [31:0]      data;
+        bit             error;
+        bit             aborted;
+        expected_packet expected;
+
+        write_key(KEY_DISABLED, invalid_key());
+        foreach (lengths[l]) begin
+            for (int offset = 20; offset <= 40; offset++) begin
+
+                // the value to read, set again after every reset
+                case ((offset + l) % 4)
+                    0: begin
+                        reenable(32'h0000_00A5);
+                        address = CTRL;
+                        value   = 32'h0000_00A5;
+                    end
+                    1: begin
+                        address = STATUS;
+                        value   = 32'h0;
+                    end
+                    2: begin
+                        reenable(32'h0000_00A5);
+                        apb_write(BIST_CTRL, 32'h1);
+                        address = BIST_STATUS;
+                        value   = 32'h4;
+                    end
+                    default: begin
+                        reenable(32'h0000_00A5);
+                        expected = send(raw_packet(0, KEY_DISABLED, 5, 1, 1, 16, rng));
+                        wait_drained();
+                        address = ERR_COUNT + 12'h00C;
+                        value   = 32'(models[0].error_count[3]);
+                    end
+                endcase
+
+                fork
+                    apb_access(0, address, 32'h0, 4'h0, data, error, aborted);
+                    begin
+                        @(posedge apb_psel);
+                        repeat (offset) @(negedge clk);
+                        pulse_core_reset(lengths[l]);
+                    end
+                join
+                wait_cycles(20);
+                if (error ? data !== 32'h0 : data !== value)
+                    fail($sformatf("read of %h with a %0d-cycle core reset %0d cycles into it: pslverr %b data %h, expected %h",
+                                   address, lengths[l], offset, error, data, error ? 32'h0 : value));
+                if (error)
+                    refused++;
+                else
+                    answered++;
+            end
+        end
+        $display("read reset sweep: %0d whole answers, %0d refused", answered, refused);
+        if (answered == 0 || refused == 0)
+            fail("bench: read reset sweep missed an outcome");
+    endtask
+
     task automatic test_core_reset();
         flow            flows[8];
         bit [31:0]      data;
@@ -1939,6 +2007,7 @@
         test_mode = 0;
 
         reset_sweep(48);
+        read_reset_sweep();
         set_ctrl(32'h0000_00FF);
         for (int p = 0; p < 8; p++) begin
             flow f = new_flow(p, KEY_MAIN, 60 + p, 1, random_tag());
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -30,6 +30,9 @@
    rtl/*.sv
    tb/pie_ref_model.sv tb/pie_tb_pkg.sv tb/pie_top_tb.sv
 
+The project's own simulations add ``tb/pie_response_check.sv`` after the bench (see the
+response check below).
+
 With Verilator:
 
 .. code-block:: text
@@ -98,7 +101,10 @@
                  one-beat packet whose flow goes on after another flow. Resets in the middle of a
                  long packet that follows 0 to 7 short ones, each followed by A, B, A on the long
                  packet's context. A reset in test mode, and 48 reset pulses swept across a key
-                 write. The reset edge check (below) must have seen input ``tready`` and output
+                 write. Core resets of 4, 8, 12 and 16 cycles swept in steps of one cycle across
+                 reads of CTRL, STATUS, BIST_STATUS and a counter, each read giving its whole
+                 value or ``apb_pslverr`` with read data 0, and both outcomes seen. The reset
+                 edge check (below) must have seen input ``tready`` and output
                  ``tvalid`` high at the first edge of a reset, and a beat waiting at the fourth
                  edge after a rise
 ``apb_reset``    APB reset during a core-register write and during a key write while traffic
@@ -191,6 +197,11 @@
 Input ``tready`` may be high only when ``tvalid`` was high in one of the four cycles before, on
 every input stream.
 
+The response check (``pie_response_check.sv``) is bound into ``pie_apb``. It keeps the time of
+the last change of the core's answer (``core_error`` and ``core_read_data``) and prints
+``BENCH FAIL`` with both times when the APB side loads the answer less than one ``pclk`` period
+(10 ns) after that change. It reaches inside the design, so the sign-off bench runs without it.
+
 The reset edge check counts rising edges of ``clk`` from the first after ``rst_n`` falls. The
 values sampled at an edge are those set by the edge before it, so input ``tready`` must be low
 from the third edge and output ``tvalid`` from the fourth, and both must stay low up to the
--- /dev/null
+++ b/tb/pie_response_check.sv
@@ -0,0 +1,41 @@
+module pie_response_check (
+    input logic        clock,
+    input logic        error,
+    input logic [31:0] data,
+    input logic        load
+);
+
+    localparam real PCLK_PERIOD_NS = 10.0;
+
+    realtime changed_ns = -1.0e9;
+    longint  loads = 0;
+
+    // a process rather than an always block, which Verilator would take for logic
+    initial
+        forever begin
+            @(error, data);
+            changed_ns = $realtime;
+        end
+
+    // unsynchronized crossing, so the answer must settle a pclk period before the load
+    always @(posedge clock) begin
+        if (load === 1'b1) begin
+            loads++;
+            if ($realtime - changed_ns < PCLK_PERIOD_NS)
+                $display("BENCH FAIL: apb response changed at %0.3f ns and loaded at %0.3f ns", changed_ns,
+                         $realtime);
+        end
+    end
+
+    final
+        if (loads == 0)
+            $display("BENCH FAIL: no apb response was loaded");
+
+endmodule
+
+bind pie_apb pie_response_check u_response_check (
+    .clock (pclk),
+    .error (core_error),
+    .data  (core_read_data),
+    .load  (state == REQUEST && acknowledge_sync)
+);
