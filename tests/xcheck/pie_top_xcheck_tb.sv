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

    int  checked  = 0;
    bit  checking = 0;
    int  beats_out = 0;

    always @(negedge clk) begin
        if (checking) begin
            automatic string names = unknown_outputs();
            if (names != "") begin
                $display("XCHECK FAIL: unknown in cycle %0d after reset:%s", checked, names);
                $finish;
            end
            checked++;
            for (int k = 0; k < 8; k++)
                if (out_tvalid[k] && out_tready[k])
                    beats_out++;
        end
    end

    // apb
    task automatic apb_write(logic [11:0] address, logic [31:0] data);
        automatic int waited = 0;
        @(negedge pclk);
        apb_psel    = 1;
        apb_penable = 0;
        apb_pwrite  = 1;
        apb_paddr   = address;
        apb_pwdata  = data;
        apb_pstrb   = 4'hF;
        @(negedge pclk);
        apb_penable = 1;
        do begin
            @(posedge pclk);
            if (++waited > 2000) begin
                $display("XCHECK FAIL: apb write to %h never completed", address);
                $finish;
            end
        end while (apb_pready !== 1'b1);
        @(negedge pclk);
        apb_psel    = 0;
        apb_penable = 0;
        apb_pwrite  = 0;
    endtask

    // one packet of whole beats, flow_start on the first
    task automatic send_packet(int k, bit flow_start, bit [31:0] tag);
        for (int b = 0; b < BEATS; b++) begin
            @(negedge clk);
            in_tdata[k]  = {4{8'(k), 8'(b), 16'hA5C3 ^ 16'(tag)}};
            in_tkeep[k]  = '1;
            in_tlast[k]  = b == BEATS - 1;
            in_tuser[k]  = b == 0 ? {14'b0, 1'b0, flow_start, 8'(k), 8'd1, tag} : '0;
            in_tvalid[k] = 1;
            do
                @(posedge clk);
            while (in_tready[k] !== 1'b1);
        end
        @(negedge clk);
        in_tdata[k]  = '0;
        in_tkeep[k]  = '0;
        in_tlast[k]  = 0;
        in_tuser[k]  = '0;
        in_tvalid[k] = 0;
    endtask

    // stalls on the outputs during the burst
    int cycle = 0;
    always @(negedge clk) begin
        cycle++;
        if (checking)
            out_tready <= (cycle % 7 == 3) ? 8'h5A : 8'hFF;
    end

    initial begin
        repeat (8) @(posedge pclk);
        @(negedge pclk);
        presetn = 1;
        @(negedge clk);
        rst_n    = 1;
        checking = 1;

        // key 1: 512-byte CRC16 wire blocks, 4096-byte IP-checksum memory blocks, no checks
        apb_write(12'h020, 32'hBEEF_0075);
        apb_write(12'h024, 32'h0000_FFFF);
        apb_write(12'h028, 32'h0000_0000);
        apb_write(12'h02C, 32'h0000_0000);
        apb_write(12'h030, 32'h0000_0001);
        apb_write(12'h010, 32'h0000_00FF);

        // a short burst on every stream: a flow start and its next packet
        for (int k = 0; k < 8; k++)
            fork
                automatic int stream = k;
                begin
                    send_packet(stream, 1, 32'd100 + 32'(stream));
                    send_packet(stream, 0, 32'd0);
                end
            join_none
        wait fork;

        while (checked < CHECK_CYCLES)
            @(negedge clk);
        $display("output beats seen %0d", beats_out);
        if (beats_out == 0)
            $display("XCHECK FAIL: no output beat in %0d cycles", checked);
        else
            $display("XCHECK PASS: every control output known in %0d cycles after reset", checked);
        $finish;
    end

    initial begin
        #100000;
        $display("XCHECK FAIL: the run did not end by 100 us");
        $finish;
    end

endmodule
