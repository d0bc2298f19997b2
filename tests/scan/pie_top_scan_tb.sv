module pie_top_scan_tb;

    // both clocks shift at 100 MHz in test mode
    logic clk = 0;
    always #5 clk = ~clk;

    wire [4:0] scan_in;
    wire [4:0] scan_out;

    pie_top dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .pclk           (clk),
        .presetn        (1'b1),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .apb_paddr      (12'b0),
        .apb_psel       (1'b0),
        .apb_penable    (1'b0),
        .apb_pwrite     (1'b0),
        .apb_pwdata     (32'b0),
        .apb_pstrb      (4'b0),
        .apb_pprot      (3'b0),
        .trn_rx0_tdata  (128'b0),
        .trn_rx0_tkeep  (16'b0),
        .trn_rx0_tlast  (1'b0),
        .trn_rx0_tuser  (64'b0),
        .trn_rx0_tvalid (1'b0),
        .trn_rx1_tdata  (128'b0),
        .trn_rx1_tkeep  (16'b0),
        .trn_rx1_tlast  (1'b0),
        .trn_rx1_tuser  (64'b0),
        .trn_rx1_tvalid (1'b0),
        .trn_rx2_tdata  (128'b0),
        .trn_rx2_tkeep  (16'b0),
        .trn_rx2_tlast  (1'b0),
        .trn_rx2_tuser  (64'b0),
        .trn_rx2_tvalid (1'b0),
        .trn_rx3_tdata  (128'b0),
        .trn_rx3_tkeep  (16'b0),
        .trn_rx3_tlast  (1'b0),
        .trn_rx3_tuser  (64'b0),
        .trn_rx3_tvalid (1'b0),
        .dma_tx0_tdata  (128'b0),
        .dma_tx0_tkeep  (16'b0),
        .dma_tx0_tlast  (1'b0),
        .dma_tx0_tuser  (64'b0),
        .dma_tx0_tvalid (1'b0),
        .dma_tx1_tdata  (128'b0),
        .dma_tx1_tkeep  (16'b0),
        .dma_tx1_tlast  (1'b0),
        .dma_tx1_tuser  (64'b0),
        .dma_tx1_tvalid (1'b0),
        .dma_tx2_tdata  (128'b0),
        .dma_tx2_tkeep  (16'b0),
        .dma_tx2_tlast  (1'b0),
        .dma_tx2_tuser  (64'b0),
        .dma_tx2_tvalid (1'b0),
        .dma_tx3_tdata  (128'b0),
        .dma_tx3_tkeep  (16'b0),
        .dma_tx3_tlast  (1'b0),
        .dma_tx3_tuser  (64'b0),
        .dma_tx3_tvalid (1'b0),
        .dma_rx0_tready (1'b0),
        .dma_rx1_tready (1'b0),
        .dma_rx2_tready (1'b0),
        .dma_rx3_tready (1'b0),
        .trn_tx0_tready (1'b0),
        .trn_tx1_tready (1'b0),
        .trn_tx2_tready (1'b0),
        .trn_tx3_tready (1'b0)
    );

    scan_flush_chains #(.CHAINS(5)) u_chains (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
