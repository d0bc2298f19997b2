module pie_pipe_scan_tb;

    // shift at 100 MHz
    logic clk = 0;
    always #5 clk = ~clk;

    wire [3:0] scan_in;
    wire [3:0] scan_out;

    pie_pipe dut (
        .clk            (clk),
        .rst_n          (1'b1),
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
        .out_tready     (1'b0),
        .desc_req_valid (),
        .desc_req_key   (),
        .desc_rsp_valid (1'b0),
        .desc_rsp_data  (128'b0),
        .err_event      (),
        .busy           (),
        .bist_start     (1'b0),
        .bist_busy      (),
        .bist_done      (),
        .bist_fail      (),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    scan_flush_chains #(.CHAINS(4)) u_chains (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
