module pie_pipe_bist_tb;

    localparam int RUNS        = 2;
    localparam int MAX_CYCLES  = 20000;

    logic clk = 0;
    always #0.5 clk = ~clk;

    logic       rst_n      = 0;
    logic       bist_start = 0;
    wire        bist_busy;
    wire        bist_done;
    wire  [1:0] bist_fail;
    wire        busy;

    pie_pipe dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .pipe_dir       (1'b0),
        .in_tdata       (128'b0),
        .in_tkeep       (16'b0),
        .in_tlast       (1'b0),
        .in_tuser       (64'b0),
        .in_tvalid      (1'b0),
        .in_tready      (),
        .out_tdata      (),
        .out_tkeep      (),
        .out_tlast      (),
        .out_tuser      (),
        .out_tvalid     (),
        .out_tready     (1'b1),
        .desc_req_valid (),
        .desc_req_key   (),
        .desc_rsp_valid (1'b0),
        .desc_rsp_data  (128'b0),
        .err_event      (),
        .busy           (busy),
        .bist_start     (bist_start),
        .bist_busy      (bist_busy),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail),
        .scan_en        (1'b0),
        .scan_in        (4'b0),
        .scan_out       ()
    );

    `include "bist_srams.svh"

    int errors = 0;
    int cycles [RUNS];

    task automatic fail(string text);
        $display("BIST FAIL: %s", text);
        errors++;
    endtask

    function automatic int total_nonzero();
        int total = 0;
        count_words();
        for (int s = 0; s < SRAM_COUNT; s++)
            total += nonzero[s];
        return total;
    endfunction

    task automatic run_bist(int run);
        int count = 0;
        bit started = 0;
        bit gap = 0;
        logic [1:0] fail_bits;

        @(negedge clk);
        bist_start = 1;
        @(negedge clk);
        bist_start = 0;
        do begin
            @(negedge clk);
            count++;
            if (bist_busy === 1'b1) begin
                started = 1;
                if (busy !== 1'b1)
                    gap = 1;
            end else if (started && bist_done !== 1'b1) begin
                gap = 1;
            end
        end while (bist_done !== 1'b1 && count < MAX_CYCLES);
        cycles[run] = count;
        if (bist_done !== 1'b1) begin
            fail($sformatf("run %0d: no bist_done in %0d cycles", run, MAX_CYCLES));
            return;
        end
        if (!started || gap)
            fail($sformatf("run %0d: bist_busy or busy low before bist_done", run));
        if (bist_fail !== 2'b00)
            fail($sformatf("run %0d: bist_fail %b", run, bist_fail));
        fail_bits = bist_fail;

        // the done pulse lasts one cycle, and the fail bits hold until the next start
        @(negedge clk);
        if (bist_done !== 1'b0)
            fail($sformatf("run %0d: bist_done longer than one cycle", run));
        repeat (8) @(negedge clk);
        if (bist_busy !== 1'b0 || busy !== 1'b0 || bist_fail !== fail_bits)
            fail($sformatf("run %0d: after the end bist_busy %b busy %b bist_fail %b", run, bist_busy, busy,
                           bist_fail));

        count_words();
        for (int s = 0; s < SRAM_COUNT; s++)
            if (nonzero[s] != 0)
                fail($sformatf("run %0d: %s holds %0d nonzero words", run, sram_name[s], nonzero[s]));
        $display("BIST run %0d: done %0d cycles after the start pulse, bist_fail %b", run, cycles[run], fail_bits);
    endtask

    initial begin
        int start_words;

        repeat (8) @(negedge clk);
        rst_n = 1;
        repeat (16) @(negedge clk);
        if (busy !== 1'b0 || bist_busy !== 1'b0 || bist_done !== 1'b0)
            fail($sformatf("after reset busy %b bist_busy %b bist_done %b", busy, bist_busy, bist_done));

        // random start contents, or the zero check proves nothing
        start_words = total_nonzero();
        $display("BIST nonzero words before the first run: %0d of %0d", start_words, SRAM_COUNT * 256);
        if (start_words == 0)
            fail("every word is zero before BIST, so the check cannot see a missed write");

        for (int run = 0; run < RUNS; run++)
            run_bist(run);

        if (errors == 0)
            $display("BIST CHECK PASS: %0d SRAMs, %0d runs of %0d cycles, every word zero after each", SRAM_COUNT,
                     RUNS, cycles[0]);
        else
            $display("BIST CHECK FAIL: %0d errors", errors);
        $finish;
    end

endmodule
