module pie_top_bist_tb;

    localparam bit [11:0] BIST_CTRL   = 12'h040;
    localparam bit [11:0] BIST_STATUS = 12'h044;
    localparam bit [11:0] BIST_FAIL   = 12'h048;

    pie_top_tb bench ();

    `include "bist_srams.svh"

    int errors   = 0;
    int finished = 0;
    int starts   = 0;
    bit pending  = 0;

    task automatic fail(string text);
        $display("BIST FAIL: %s", text);
        errors++;
    endtask

    // random start contents, or the zero check proves nothing
    initial begin
        int total = 0;
        #2;
        count_words();
        for (int s = 0; s < SRAM_COUNT; s++)
            total += nonzero[s];
        $display("BIST nonzero words at the start: %0d of %0d", total, SRAM_COUNT * 256);
        if (total == 0)
            fail("every word is zero at the start, so the check cannot see a missed write");
    end

    // only the first read of a finished BIST after each BIST_CTRL write finds every word zero,
    // because the bench writes keys and runs traffic after its last run
    always @(posedge bench.pclk) begin
        if (bench.apb_psel && bench.apb_penable && bench.apb_pready === 1'b1 && bench.apb_pslverr === 1'b0) begin
            if (bench.apb_pwrite && bench.apb_paddr == BIST_CTRL) begin
                starts++;
                pending = 1;
            end
            if (!bench.apb_pwrite && bench.apb_paddr == BIST_STATUS && bench.apb_prdata[1:0] === 2'b10 && pending) begin
                pending = 0;
                finished++;
                if (bench.scan_en !== 1'b0 || bench.test_mode !== 1'b0)
                    fail($sformatf("scan_en %b test_mode %b during BIST", bench.scan_en, bench.test_mode));
                if (bench.apb_prdata[3] !== 1'b1)
                    fail($sformatf("BIST_STATUS %h without the pass bit", bench.apb_prdata));
                count_words();
                for (int s = 0; s < SRAM_COUNT; s++)
                    if (nonzero[s] != 0)
                        fail($sformatf("%s holds %0d nonzero words after BIST", sram_name[s], nonzero[s]));
            end
            if (!bench.apb_pwrite && bench.apb_paddr == BIST_FAIL && bench.apb_prdata !== 32'h0)
                fail($sformatf("BIST_FAIL %h", bench.apb_prdata));
        end
    end

    final begin
        if (finished == 0)
            fail("no finished BIST was read");
        if (errors == 0)
            $display("BIST CHECK PASS: %0d SRAMs zero at each of %0d finished runs, %0d BIST_CTRL writes",
                     SRAM_COUNT, finished, starts);
        else
            $display("BIST CHECK FAIL: %0d errors over %0d finished runs", errors, finished);
    end

endmodule
