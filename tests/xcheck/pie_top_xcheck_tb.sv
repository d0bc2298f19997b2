module pie_top_xcheck_tb;

    localparam int CHECK_CYCLES = 2000;
    localparam int BEATS        = 8;

    // clocks: core at 1 ns, APB at 10 ns with an odd phase
    logic clk  = 0;
    logic pclk = 0;
    always #0.5 clk = ~clk;
    initial begin
        #3.37;
        forever #5.0 pclk = ~pclk;
    end

    // every input known from time zero
    logic              rst_n     = 0;
    logic              presetn   = 0;
    logic [7:0][127:0] in_tdata  = '0;
    logic [7:0][15:0]  in_tkeep  = '0;
    logic [7:0]        in_tlast  = '0;
    logic [7:0][63:0]  in_tuser  = '0;
    logic [7:0]        in_tvalid = '0;
    wire  [7:0]        in_tready;
    wire  [7:0]        out_tvalid;
    wire  [7:0]        out_tlast;
    logic [7:0]        out_tready = '1;
    logic [11:0]       apb_paddr   = '0;
    logic              apb_psel    = 0;
    logic              apb_penable = 0;
    logic              apb_pwrite  = 0;
    logic [31:0]       apb_pwdata  = '0;
    logic [3:0]        apb_pstrb   = '0;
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
        .apb_prdata     (),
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
        .dma_rx0_tuser  (),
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
        .dma_rx1_tuser  (),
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
        .dma_rx2_tuser  (),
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
        .dma_rx3_tuser  (),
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
        .trn_tx0_tuser  (),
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
        .trn_tx1_tuser  (),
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
        .trn_tx2_tuser  (),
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
        .trn_tx3_tuser  (),
        .trn_tx3_tvalid (out_tvalid[7]),
        .trn_tx3_tready (out_tready[7])
    );

    // control outputs, all that are unknown in this cycle
    function automatic string unknown_outputs();
        string names = "";
        for (int k = 0; k < 8; k++) begin
            if ($isunknown(in_tready[k]))
                names = {names, $sformatf(" in%0d.tready=%b", k, in_tready[k])};
            if ($isunknown(out_tvalid[k]))
                names = {names, $sformatf(" out%0d.tvalid=%b", k, out_tvalid[k])};
            if ($isunknown(out_tlast[k]))
                names = {names, $sformatf(" out%0d.tlast=%b", k, out_tlast[k])};
        end
        if ($isunknown(apb_pready))
            names = {names, $sformatf(" apb_pready=%b", apb_pready)};
        if ($isunknown(apb_pslverr))
            names = {names, $sformatf(" apb_pslverr=%b", apb_pslverr)};
        // scan_out is left out: in functional mode it shows the last flop of a chain, which
        // has no reset, and it is defined in shift mode only
        return names;
    endfunction

    int      checked   = 0;
    bit      checking  = 0;
    int      beats_out = 0;
    int      packets_out [8];
    bit      abort_streams = 0;
    realtime core_release;
    int      first_edge [8];

    task automatic fail(string text);
        $display("XCHECK FAIL: %s", text);
        $finish;
    endtask

    always @(negedge clk) begin
        if (checking) begin
            automatic string names = unknown_outputs();
            if (names != "")
                fail($sformatf("unknown in cycle %0d after reset:%s", checked, names));
            checked++;
        end
    end

    // output transfers, sampled at the edge that moves them
    always @(posedge clk) begin
        if (checking)
            for (int k = 0; k < 8; k++)
                if (out_tvalid[k] === 1'b1 && out_tready[k] === 1'b1) begin
                    beats_out++;
                    if (out_tlast[k] === 1'b1)
                        packets_out[k]++;
                end
    end

    // apb: the setup phase starts at once, so call at a falling edge of pclk
    task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output bit error,
                              output bit aborted, output int waited);
        waited      = 0;
        aborted     = 0;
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
            if (presetn !== 1'b1)
                aborted = 1;
            else if (waited > 2000)
                fail($sformatf("apb access to %h never completed", address));
        end while (apb_pready !== 1'b1 && !aborted);
        error = apb_pslverr;
        @(negedge pclk);
        apb_psel    = 0;
        apb_penable = 0;
        apb_pwrite  = 0;
    endtask

    task automatic apb_write(logic [11:0] address, logic [31:0] data);
        bit error;
        bit aborted;
        int waited;
        @(negedge pclk);
        apb_access(1, address, data, error, aborted, waited);
        if (error !== 1'b0 || aborted)
            fail($sformatf("apb write to %h: pslverr %b, cut short %b", address, error, aborted));
    endtask

    // the first access after an apb reset, set up in the first pclk cycle after presetn rises
    task automatic apb_first_write(string step, logic [11:0] address, logic [31:0] data);
        bit error;
        bit aborted;
        int waited;
        apb_access(1, address, data, error, aborted, waited);
        if (error !== 1'b0 || aborted)
            fail($sformatf("%s: write to %h set up in the first pclk cycle: pslverr %b, cut short %b", step,
                           address, error, aborted));
        $display("XCHECK step %s: write to %h set up in the first pclk cycle, done after %0d pclk edges", step,
                 address, waited);
    endtask

    task automatic idle_stream(int k);
        in_tdata[k]  = '0;
        in_tkeep[k]  = '0;
        in_tlast[k]  = 0;
        in_tuser[k]  = '0;
        in_tvalid[k] = 0;
    endtask

    // one packet of whole beats, flow_start on the first; the first beat is presented at once,
    // so call at a falling edge of clk. A core reset ends the packet (abort_streams).
    task automatic send_packet(int k, bit flow_start, bit [31:0] tag);
        for (int b = 0; b < BEATS && !abort_streams; b++) begin
            in_tdata[k]  = {4{8'(k), 8'(b), 16'hA5C3 ^ 16'(tag)}};
            in_tkeep[k]  = '1;
            in_tlast[k]  = b == BEATS - 1;
            in_tuser[k]  = b == 0 ? {14'b0, 1'b0, flow_start, 8'(k), 8'd1, tag} : '0;
            in_tvalid[k] = 1;
            do
                @(posedge clk);
            while (in_tready[k] !== 1'b1 && !abort_streams);
            if (b == 0 && !abort_streams)
                first_edge[k] = int'($realtime - core_release + 0.5);
            @(negedge clk);
        end
        idle_stream(k);
    endtask

    // stalls on the outputs
    int cycle = 0;
    always @(negedge clk) begin
        cycle++;
        if (checking)
            out_tready <= (cycle % 7 == 3) ? 8'h5A : 8'hFF;
    end

    // Every first beat presented in the first cycle after a core reset must move at the fifth
    // rising edge after rst_n rose (Stream rules), and every packet must then leave.
    task automatic check_after_core_reset(string step, int previous [8]);
        for (int k = 0; k < 8; k++)
            if (first_edge[k] != 5)
                fail($sformatf("%s: the first beat of stream %0d moved at edge %0d after rst_n rose, not 5", step, k,
                               first_edge[k]));
        wait_packets(step, previous, 1);
        $display("XCHECK step %s: the first beat of every stream moved at edge 5, and its packet left", step);
    endtask

    task automatic wait_packets(string step, int previous [8], int count);
        for (int waited = 0; waited < 4000; waited++) begin
            automatic bit done = 1;
            for (int k = 0; k < 8; k++)
                if (packets_out[k] - previous[k] < count)
                    done = 0;
            if (done)
                return;
            @(negedge clk);
        end
        for (int k = 0; k < 8; k++)
            if (packets_out[k] - previous[k] < count)
                fail($sformatf("%s: stream %0d gave %0d output packets, %0d expected", step, k,
                               packets_out[k] - previous[k], count));
    endtask

    task automatic pulse_core_reset(int low_cycles);
        @(negedge clk);
        if (in_tvalid == '0)
            fail("no input packet was in flight when rst_n fell");
        rst_n = 0;
        abort_streams = 1;
        for (int k = 0; k < 8; k++)
            idle_stream(k);
        repeat (low_cycles) @(negedge clk);
        abort_streams = 0;
        rst_n = 1;
        core_release = $realtime;
    endtask

    initial begin
        int   previous [8];
        bit   error;
        bit   aborted;
        int   waited;

        // Both resets start asserted, their power-up value. rst_n is released alone once the apb
        // side has had four pclk cycles of reset, and presetn alone after it. A presetn that is
        // never asserted leaves the apb request unknown, which a netlist carries through the
        // request synchronizer into CTRL, although a real power-up request is refused as stale.
        repeat (48) @(negedge clk);
        rst_n = 1;
        core_release = $realtime;
        checking = 1;
        previous = packets_out;
        for (int k = 0; k < 8; k++)
            fork
                automatic int stream = k;
                send_packet(stream, 1, 32'd200 + 32'(stream));
            join_none
        $display("XCHECK step core reset alone at power-up: rst_n rose at %0t with presetn low", $time);

        // then presetn alone, and key 1 from the first pclk cycle: 512-byte CRC16 wire blocks,
        // 4096-byte IP-checksum memory blocks, no checks
        repeat (4) @(negedge pclk);
        presetn = 1;
        apb_first_write("apb reset alone at power-up", 12'h020, 32'hBEEF_0075);
        apb_write(12'h024, 32'h0000_FFFF);
        apb_write(12'h028, 32'h0000_0000);
        apb_write(12'h02C, 32'h0000_0000);
        apb_write(12'h030, 32'h0000_0001);
        apb_write(12'h010, 32'h0000_00FF);
        wait fork;
        check_after_core_reset("core reset alone at power-up", previous);

        // a short burst on every stream: a flow start and its next packet
        previous = packets_out;
        for (int k = 0; k < 8; k++)
            fork
                automatic int stream = k;
                begin
                    @(negedge clk);
                    send_packet(stream, 1, 32'd100 + 32'(stream));
                    send_packet(stream, 0, 32'd0);
                end
            join_none
        wait fork;
        wait_packets("burst", previous, 2);

        // core reset alone in mid-traffic, then new flows and a CTRL write from the first cycle
        for (int k = 0; k < 8; k++)
            fork
                automatic int stream = k;
                begin
                    @(negedge clk);
                    send_packet(stream, 1, 32'd300 + 32'(stream));
                    send_packet(stream, 0, 32'd0);
                    send_packet(stream, 0, 32'd0);
                end
            join_none
        repeat (12) @(negedge clk);
        pulse_core_reset(8);
        wait fork;
        previous = packets_out;
        for (int k = 0; k < 8; k++)
            fork
                automatic int stream = k;
                send_packet(stream, 1, 32'd400 + 32'(stream));
            join_none
        @(negedge pclk);
        apb_first_write("core reset alone in mid-traffic", 12'h010, 32'h0000_00FF);
        wait fork;
        check_after_core_reset("core reset alone in mid-traffic", previous);

        // apb reset alone in mid-traffic, cutting a STATUS read short, then a CTRL write from the
        // first pclk cycle; the packets in flight must all leave
        previous = packets_out;
        for (int k = 0; k < 8; k++)
            fork
                automatic int stream = k;
                begin
                    @(negedge clk);
                    send_packet(stream, 1, 32'd500 + 32'(stream));
                    repeat (5)
                        send_packet(stream, 0, 32'd0);
                end
            join_none
        @(negedge pclk);
        fork
            apb_access(0, 12'h014, 32'h0, error, aborted, waited);
            begin
                repeat (2) @(negedge pclk);
                if (in_tvalid == '0)
                    fail("no input packet was in flight when presetn fell");
                presetn = 0;
            end
        join
        if (!aborted)
            fail("the apb reset missed the STATUS read in flight");
        repeat (4) @(negedge pclk);
        presetn = 1;
        apb_first_write("apb reset alone in mid-traffic", 12'h010, 32'h0000_00FF);
        wait fork;
        wait_packets("apb reset alone in mid-traffic", previous, 6);
        $display("XCHECK step apb reset alone in mid-traffic: all 6 packets of every stream left");

        while (checked < CHECK_CYCLES)
            @(negedge clk);
        $display("output beats seen %0d", beats_out);
        if (beats_out == 0)
            fail($sformatf("no output beat in %0d cycles", checked));
        $display("XCHECK PASS: every control output known in %0d cycles after reset", checked);
        $finish;
    end

    initial begin
        #100000;
        fail("the run did not end by 100 us");
    end

endmodule
