module pie_top_gates_tb;

    localparam int IDLE_CYCLES   = 500;
    localparam int SETTLE_CYCLES = 256;
    localparam int RESET_CYCLES  = 16;
    localparam int BEATS         = 4;

    localparam bit [11:0] CTRL       = 12'h010;
    localparam bit [11:0] STATUS     = 12'h014;
    localparam bit [11:0] KEY_DATA0  = 12'h020;
    localparam bit [11:0] KEY_DATA1  = 12'h024;
    localparam bit [11:0] KEY_DATA2  = 12'h028;
    localparam bit [11:0] KEY_DATA3  = 12'h02C;
    localparam bit [11:0] KEY_WRITE  = 12'h030;
    localparam bit [31:0] ALL_OPEN   = 32'h0000_01FF;

    // clocks: core at 1 ns, APB at 10 ns with an odd phase
    logic clk  = 0;
    logic pclk = 0;
    always #0.5 clk = ~clk;
    initial begin
        #3.37;
        forever #5.0 pclk = ~pclk;
    end

    logic              rst_n       = 0;
    logic              presetn     = 0;
    logic [7:0][127:0] in_tdata    = '0;
    logic [7:0][15:0]  in_tkeep    = '0;
    logic [7:0]        in_tlast    = '0;
    logic [7:0][63:0]  in_tuser    = '0;
    logic [7:0]        in_tvalid   = '0;
    wire  [7:0]        in_tready;
    wire  [7:0]        out_tvalid;
    wire  [7:0]        out_tlast;
    wire  [7:0][31:0]  out_tuser;
    logic [7:0]        out_tready  = '1;
    logic [11:0]       apb_paddr   = '0;
    logic              apb_psel    = 0;
    logic              apb_penable = 0;
    logic              apb_pwrite  = 0;
    logic [31:0]       apb_pwdata  = '0;
    logic [3:0]        apb_pstrb   = '0;
    wire  [31:0]       apb_prdata;
    wire               apb_pready;
    wire               apb_pslverr;
    wire  [4:0]        scan_out;

    pie_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .pclk           (pclk),
        .presetn        (presetn),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (5'b0),
        .scan_out       (scan_out),
        .apb_paddr      (apb_paddr),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_pwdata     (apb_pwdata),
        .apb_pstrb      (apb_pstrb),
        .apb_pprot      (3'b0),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .trn_rx0_tdata  (in_tdata[0]),
        .trn_rx0_tkeep  (in_tkeep[0]),
        .trn_rx0_tlast  (in_tlast[0]),
        .trn_rx0_tuser  (in_tuser[0]),
        .trn_rx0_tvalid (in_tvalid[0]),
        .trn_rx0_tready (in_tready[0]),
        .dma_rx0_tdata  (),
        .dma_rx0_tkeep  (),
        .dma_rx0_tlast  (out_tlast[0]),
        .dma_rx0_tuser  (out_tuser[0]),
        .dma_rx0_tvalid (out_tvalid[0]),
        .dma_rx0_tready (out_tready[0]),
        .trn_rx1_tdata  (in_tdata[1]),
        .trn_rx1_tkeep  (in_tkeep[1]),
        .trn_rx1_tlast  (in_tlast[1]),
        .trn_rx1_tuser  (in_tuser[1]),
        .trn_rx1_tvalid (in_tvalid[1]),
        .trn_rx1_tready (in_tready[1]),
        .dma_rx1_tdata  (),
        .dma_rx1_tkeep  (),
        .dma_rx1_tlast  (out_tlast[1]),
        .dma_rx1_tuser  (out_tuser[1]),
        .dma_rx1_tvalid (out_tvalid[1]),
        .dma_rx1_tready (out_tready[1]),
        .trn_rx2_tdata  (in_tdata[2]),
        .trn_rx2_tkeep  (in_tkeep[2]),
        .trn_rx2_tlast  (in_tlast[2]),
        .trn_rx2_tuser  (in_tuser[2]),
        .trn_rx2_tvalid (in_tvalid[2]),
        .trn_rx2_tready (in_tready[2]),
        .dma_rx2_tdata  (),
        .dma_rx2_tkeep  (),
        .dma_rx2_tlast  (out_tlast[2]),
        .dma_rx2_tuser  (out_tuser[2]),
        .dma_rx2_tvalid (out_tvalid[2]),
        .dma_rx2_tready (out_tready[2]),
        .trn_rx3_tdata  (in_tdata[3]),
        .trn_rx3_tkeep  (in_tkeep[3]),
        .trn_rx3_tlast  (in_tlast[3]),
        .trn_rx3_tuser  (in_tuser[3]),
        .trn_rx3_tvalid (in_tvalid[3]),
        .trn_rx3_tready (in_tready[3]),
        .dma_rx3_tdata  (),
        .dma_rx3_tkeep  (),
        .dma_rx3_tlast  (out_tlast[3]),
        .dma_rx3_tuser  (out_tuser[3]),
        .dma_rx3_tvalid (out_tvalid[3]),
        .dma_rx3_tready (out_tready[3]),
        .dma_tx0_tdata  (in_tdata[4]),
        .dma_tx0_tkeep  (in_tkeep[4]),
        .dma_tx0_tlast  (in_tlast[4]),
        .dma_tx0_tuser  (in_tuser[4]),
        .dma_tx0_tvalid (in_tvalid[4]),
        .dma_tx0_tready (in_tready[4]),
        .trn_tx0_tdata  (),
        .trn_tx0_tkeep  (),
        .trn_tx0_tlast  (out_tlast[4]),
        .trn_tx0_tuser  (out_tuser[4]),
        .trn_tx0_tvalid (out_tvalid[4]),
        .trn_tx0_tready (out_tready[4]),
        .dma_tx1_tdata  (in_tdata[5]),
        .dma_tx1_tkeep  (in_tkeep[5]),
        .dma_tx1_tlast  (in_tlast[5]),
        .dma_tx1_tuser  (in_tuser[5]),
        .dma_tx1_tvalid (in_tvalid[5]),
        .dma_tx1_tready (in_tready[5]),
        .trn_tx1_tdata  (),
        .trn_tx1_tkeep  (),
        .trn_tx1_tlast  (out_tlast[5]),
        .trn_tx1_tuser  (out_tuser[5]),
        .trn_tx1_tvalid (out_tvalid[5]),
        .trn_tx1_tready (out_tready[5]),
        .dma_tx2_tdata  (in_tdata[6]),
        .dma_tx2_tkeep  (in_tkeep[6]),
        .dma_tx2_tlast  (in_tlast[6]),
        .dma_tx2_tuser  (in_tuser[6]),
        .dma_tx2_tvalid (in_tvalid[6]),
        .dma_tx2_tready (in_tready[6]),
        .trn_tx2_tdata  (),
        .trn_tx2_tkeep  (),
        .trn_tx2_tlast  (out_tlast[6]),
        .trn_tx2_tuser  (out_tuser[6]),
        .trn_tx2_tvalid (out_tvalid[6]),
        .trn_tx2_tready (out_tready[6]),
        .dma_tx3_tdata  (in_tdata[7]),
        .dma_tx3_tkeep  (in_tkeep[7]),
        .dma_tx3_tlast  (in_tlast[7]),
        .dma_tx3_tuser  (in_tuser[7]),
        .dma_tx3_tvalid (in_tvalid[7]),
        .dma_tx3_tready (in_tready[7]),
        .trn_tx3_tdata  (),
        .trn_tx3_tkeep  (),
        .trn_tx3_tlast  (out_tlast[7]),
        .trn_tx3_tuser  (out_tuser[7]),
        .trn_tx3_tvalid (out_tvalid[7]),
        .trn_tx3_tready (out_tready[7])
    );

    // gate_clock, gate_name, pipe_clock and pipe_name, by hierarchical name
    `include "gates.svh"

    int errors = 0;

    task automatic fail(string text);
        $display("GATES FAIL: %s", text);
        errors++;
    endtask

    // edges in a window; a change to 1 from 0 or from unknown counts
    bit counting = 0;
    int core_edges = 0;
    longint window_begin_ps = 0;
    int gate_edges [GATE_COUNT];
    int gate_unknown [GATE_COUNT];
    int pipe_edges [PIPE_COUNT];
    int pipe_unknown [PIPE_COUNT];
    int busy_cycles = 0;

    always @(posedge clk)
        if (counting)
            core_edges++;

    for (genvar g = 0; g < GATE_COUNT; g++) begin : g_gate
        always @(gate_clock[g])
            if (counting && gate_clock[g] === 1'b1)
                gate_edges[g]++;
    end

    for (genvar p = 0; p < PIPE_COUNT; p++) begin : g_pipe
        always @(pipe_clock[p])
            if (counting && pipe_clock[p] === 1'b1)
                pipe_edges[p]++;
    end

    // mid-high-phase sample: every gate output known, streams and APB quiet
    always @(posedge clk) begin
        #0.25;
        if (counting) begin
            for (int g = 0; g < GATE_COUNT; g++)
                if ($isunknown(gate_clock[g]))
                    gate_unknown[g]++;
            for (int p = 0; p < PIPE_COUNT; p++)
                if ($isunknown(pipe_clock[p]))
                    pipe_unknown[p]++;
            if (in_tvalid !== '0 || out_tvalid !== '0 || apb_psel !== 1'b0)
                busy_cycles++;
        end
    end

    task automatic start_window();
        for (int g = 0; g < GATE_COUNT; g++) begin
            gate_edges[g] = 0;
            gate_unknown[g] = 0;
        end
        for (int p = 0; p < PIPE_COUNT; p++) begin
            pipe_edges[p] = 0;
            pipe_unknown[p] = 0;
        end
        core_edges = 0;
        busy_cycles = 0;
        @(negedge clk);
        counting = 1;
        window_begin_ps = longint'($realtime * 1000.0);
    endtask

    // Every partition clock must run in each window. In reset every unit gate must run as
    // well, which shows that its output is seen, and in an idle window none may.
    task automatic end_window(string name, bit reset, bit idle);
        @(negedge clk);
        counting = 0;
        // the window's bounds, for activity recorded over it
        $display("GATES window %s from %0d to %0d ps", name, window_begin_ps, longint'($realtime * 1000.0));
        $display("GATES window %s: %0d core clock edges, %0d cycles with traffic or APB", name, core_edges,
                 busy_cycles);
        if (idle && busy_cycles != 0)
            fail($sformatf("window %s: %0d cycles were not idle", name, busy_cycles));
        for (int p = 0; p < PIPE_COUNT; p++) begin
            $display("GATES pipe %s window %s clock %0d edges %0d unknown", pipe_name[p], name, pipe_edges[p],
                     pipe_unknown[p]);
            if (pipe_edges[p] != core_edges || pipe_unknown[p] != 0)
                fail($sformatf("window %s: %s clock has %0d edges and %0d unknown samples in %0d cycles%s",
                               name, pipe_name[p], pipe_edges[p], pipe_unknown[p], core_edges,
                               ", so its root gate was not open"));
        end
        for (int g = 0; g < GATE_COUNT; g++) begin
            $display("GATES gate %s window %s edges %0d unknown %0d", gate_name[g], name, gate_edges[g],
                     gate_unknown[g]);
            if (reset && gate_edges[g] != core_edges)
                fail($sformatf("window %s: %s passed %0d edges in %0d cycles of reset", name, gate_name[g],
                               gate_edges[g], core_edges));
            if (idle && gate_edges[g] != 0)
                fail($sformatf("window %s: %s passed %0d edges in %0d idle cycles", name, gate_name[g], gate_edges[g],
                               core_edges));
            if (gate_unknown[g] != 0)
                fail($sformatf("window %s: %s unknown in %0d cycles", name, gate_name[g], gate_unknown[g]));
        end
        $display("GATES window %s done: %0d cycles", name, core_edges);
    endtask

    task automatic idle_window(string name);
        start_window();
        repeat (IDLE_CYCLES - 1) @(negedge clk);
        end_window(name, 0, 1);
        if (core_edges != IDLE_CYCLES)
            fail($sformatf("window %s: %0d core clock edges, %0d expected", name, core_edges, IDLE_CYCLES));
    endtask

    // apb: the setup phase starts at once, so call at a falling edge of pclk
    task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
        int waited = 0;
        apb_psel    = 1;
        apb_penable = 0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = data;
        apb_pstrb   = 4'hF;
        @(negedge pclk);
        apb_penable = 1;
        do begin
            @(posedge pclk);
            waited++;
            if (waited > 2000) begin
                fail($sformatf("apb access to %h never completed", address));
                $finish;
            end
        end while (apb_pready !== 1'b1);
        read_data = apb_prdata;
        if (apb_pslverr !== 1'b0)
            fail($sformatf("apb %s %h: pslverr %b", write ? "write to" : "read of", address, apb_pslverr));
        @(negedge pclk);
        apb_psel    = 0;
        apb_penable = 0;
        apb_pwrite  = 0;
        apb_paddr   = '0;
        apb_pwdata  = '0;
        apb_pstrb   = '0;
    endtask

    task automatic apb_write(logic [11:0] address, logic [31:0] data);
        logic [31:0] ignored;
        @(negedge pclk);
        apb_access(1, address, data, ignored);
    endtask

    task automatic apb_read(logic [11:0] address, output logic [31:0] data);
        @(negedge pclk);
        apb_access(0, address, 32'h0, data);
    endtask

    // CTRL as written and no pipe busy, then the handshake's return to zero and the pipes settle
    task automatic prepare_window(string name);
        logic [31:0] value;
        apb_read(CTRL, value);
        if (value !== ALL_OPEN)
            fail($sformatf("before window %s: CTRL reads %h, not %h", name, value, ALL_OPEN));
        apb_read(STATUS, value);
        if (value[7:0] !== 8'h00)
            fail($sformatf("before window %s: STATUS reads %h, a pipe is busy", name, value));
        $display("GATES before window %s: CTRL %h, STATUS %h", name, ALL_OPEN, value);
        repeat (SETTLE_CYCLES) @(negedge clk);
    endtask

    // one packet per pipe, key 1, a flow start in context k
    int packets_out [8];
    logic [31:0] last_tuser [8];

    always @(posedge clk)
        for (int k = 0; k < 8; k++)
            if (out_tvalid[k] === 1'b1 && out_tready[k] === 1'b1 && out_tlast[k] === 1'b1) begin
                packets_out[k]++;
                last_tuser[k] = out_tuser[k];
            end

    task automatic send_packet(int k);
        for (int b = 0; b < BEATS; b++) begin
            in_tdata[k]  = {4{8'(k), 8'(b), 16'hA5C3}};
            in_tkeep[k]  = '1;
            in_tlast[k]  = b == BEATS - 1;
            in_tuser[k]  = b == 0 ? {14'b0, 1'b0, 1'b1, 8'(k), 8'd1, 32'd700 + 32'(k)} : '0;
            in_tvalid[k] = 1;
            do
                @(posedge clk);
            while (in_tready[k] !== 1'b1);
            @(negedge clk);
        end
        in_tdata[k]  = '0;
        in_tkeep[k]  = '0;
        in_tlast[k]  = 0;
        in_tuser[k]  = '0;
        in_tvalid[k] = 0;
    endtask

    initial begin
        // core reset released alone, then the APB reset
        repeat (24) @(negedge clk);
        start_window();
        repeat (RESET_CYCLES - 1) @(negedge clk);
        end_window("reset", 1, 0);
        repeat (48 - 24 - RESET_CYCLES - 1) @(negedge clk);
        rst_n = 1;
        repeat (4) @(negedge pclk);
        presetn = 1;
        $display("GATES reset done at %0t", $time);

        // every pipe enabled, root gates held open
        apb_write(CTRL, ALL_OPEN);
        prepare_window("after_reset");
        idle_window("after_reset");

        // key 1: 512-byte CRC16 wire blocks, 4096-byte IP-checksum memory blocks, no checks
        apb_write(KEY_DATA0, 32'hBEEF_0075);
        apb_write(KEY_DATA1, 32'h0000_FFFF);
        apb_write(KEY_DATA2, 32'h0000_0000);
        apb_write(KEY_DATA3, 32'h0000_0000);
        apb_write(KEY_WRITE, 32'h0000_0001);
        start_window();
        for (int k = 0; k < 8; k++)
            fork
                automatic int stream = k;
                send_packet(stream);
            join_none
        wait fork;

        // drain
        for (int waited = 0; waited < 2000 && packets_out.sum() < 8; waited++)
            @(negedge clk);
        end_window("traffic", 0, 0);
        for (int k = 0; k < 8; k++) begin
            if (packets_out[k] != 1)
                fail($sformatf("stream %0d gave %0d output packets, 1 expected", k, packets_out[k]));
            else if (last_tuser[k][20:19] !== 2'b00)
                fail($sformatf("stream %0d: output tuser %h, the packet was passed unchanged", k, last_tuser[k]));
        end
        $display("GATES traffic: %0d input packets of %0d beats, %0d output packets", 8, BEATS, packets_out.sum());
        prepare_window("after_traffic");
        idle_window("after_traffic");

        if (errors == 0)
            $display("GATES PASS: no unit gate passed an edge in %0d idle cycles after reset or after traffic",
                     IDLE_CYCLES);
        else
            $display("GATES CHECK FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #100000;
        fail("the run did not end by 100 us");
        $finish;
    end

endmodule
