module pie_top (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           pclk,
    input  logic           presetn,
    input  logic           scan_en,
    input  logic           test_mode,
    input  logic [4:0]     scan_in,
    output logic [4:0]     scan_out,

    // apb
    input  logic [11:0]    apb_paddr,
    input  logic           apb_psel,
    input  logic           apb_penable,
    input  logic           apb_pwrite,
    input  logic [31:0]    apb_pwdata,
    input  logic [3:0]     apb_pstrb,
    input  logic [2:0]     apb_pprot,
    output logic [31:0]    apb_prdata,
    output logic           apb_pready,
    output logic           apb_pslverr,
    // transport receive streams
    input  logic [127:0]   trn_rx0_tdata,
    input  logic [15:0]    trn_rx0_tkeep,
    input  logic           trn_rx0_tlast,
    input  logic [63:0]    trn_rx0_tuser,
    input  logic           trn_rx0_tvalid,
    output logic           trn_rx0_tready,
    input  logic [127:0]   trn_rx1_tdata,
    input  logic [15:0]    trn_rx1_tkeep,
    input  logic           trn_rx1_tlast,
    input  logic [63:0]    trn_rx1_tuser,
    input  logic           trn_rx1_tvalid,
    output logic           trn_rx1_tready,
    input  logic [127:0]   trn_rx2_tdata,
    input  logic [15:0]    trn_rx2_tkeep,
    input  logic           trn_rx2_tlast,
    input  logic [63:0]    trn_rx2_tuser,
    input  logic           trn_rx2_tvalid,
    output logic           trn_rx2_tready,
    input  logic [127:0]   trn_rx3_tdata,
    input  logic [15:0]    trn_rx3_tkeep,
    input  logic           trn_rx3_tlast,
    input  logic [63:0]    trn_rx3_tuser,
    input  logic           trn_rx3_tvalid,
    output logic           trn_rx3_tready,

    // memory receive streams
    output logic [127:0]   dma_rx0_tdata,
    output logic [15:0]    dma_rx0_tkeep,
    output logic           dma_rx0_tlast,
    output logic [31:0]    dma_rx0_tuser,
    output logic           dma_rx0_tvalid,
    input  logic           dma_rx0_tready,
    output logic [127:0]   dma_rx1_tdata,
    output logic [15:0]    dma_rx1_tkeep,
    output logic           dma_rx1_tlast,
    output logic [31:0]    dma_rx1_tuser,
    output logic           dma_rx1_tvalid,
    input  logic           dma_rx1_tready,
    output logic [127:0]   dma_rx2_tdata,
    output logic [15:0]    dma_rx2_tkeep,
    output logic           dma_rx2_tlast,
    output logic [31:0]    dma_rx2_tuser,
    output logic           dma_rx2_tvalid,
    input  logic           dma_rx2_tready,
    output logic [127:0]   dma_rx3_tdata,
    output logic [15:0]    dma_rx3_tkeep,
    output logic           dma_rx3_tlast,
    output logic [31:0]    dma_rx3_tuser,
    output logic           dma_rx3_tvalid,
    input  logic           dma_rx3_tready,

    // memory transmit streams
    input  logic [127:0]   dma_tx0_tdata,
    input  logic [15:0]    dma_tx0_tkeep,
    input  logic           dma_tx0_tlast,
    input  logic [63:0]    dma_tx0_tuser,
    input  logic           dma_tx0_tvalid,
    output logic           dma_tx0_tready,
    input  logic [127:0]   dma_tx1_tdata,
    input  logic [15:0]    dma_tx1_tkeep,
    input  logic           dma_tx1_tlast,
    input  logic [63:0]    dma_tx1_tuser,
    input  logic           dma_tx1_tvalid,
    output logic           dma_tx1_tready,
    input  logic [127:0]   dma_tx2_tdata,
    input  logic [15:0]    dma_tx2_tkeep,
    input  logic           dma_tx2_tlast,
    input  logic [63:0]    dma_tx2_tuser,
    input  logic           dma_tx2_tvalid,
    output logic           dma_tx2_tready,
    input  logic [127:0]   dma_tx3_tdata,
    input  logic [15:0]    dma_tx3_tkeep,
    input  logic           dma_tx3_tlast,
    input  logic [63:0]    dma_tx3_tuser,
    input  logic           dma_tx3_tvalid,
    output logic           dma_tx3_tready,

    // transport transmit streams
    output logic [127:0]   trn_tx0_tdata,
    output logic [15:0]    trn_tx0_tkeep,
    output logic           trn_tx0_tlast,
    output logic [31:0]    trn_tx0_tuser,
    output logic           trn_tx0_tvalid,
    input  logic           trn_tx0_tready,
    output logic [127:0]   trn_tx1_tdata,
    output logic [15:0]    trn_tx1_tkeep,
    output logic           trn_tx1_tlast,
    output logic [31:0]    trn_tx1_tuser,
    output logic           trn_tx1_tvalid,
    input  logic           trn_tx1_tready,
    output logic [127:0]   trn_tx2_tdata,
    output logic [15:0]    trn_tx2_tkeep,
    output logic           trn_tx2_tlast,
    output logic [31:0]    trn_tx2_tuser,
    output logic           trn_tx2_tvalid,
    input  logic           trn_tx2_tready,
    output logic [127:0]   trn_tx3_tdata,
    output logic [15:0]    trn_tx3_tkeep,
    output logic           trn_tx3_tlast,
    output logic [31:0]    trn_tx3_tuser,
    output logic           trn_tx3_tvalid,
    input  logic           trn_tx3_tready
);

    localparam int IN_WIDTH = 209;
    localparam int OUT_WIDTH = 177;
    localparam logic [OUT_WIDTH-1:0] OUT_CONTROL = OUT_WIDTH'(1) << 144;

    logic                          core_rst_n;
    logic                          core_early_rst_n;
    logic                          apb_rst_n;
    logic                          apb_early_rst_n;
    logic [3:0]                    reset_tail;
    logic                          reset_hold;

    logic [7:0]                    port_in_valid;
    logic [7:0]                    port_in_ready;
    logic [7:0][IN_WIDTH-1:0]      port_in_data;
    logic [7:0]                    port_out_valid;
    logic [7:0]                    port_out_ready;
    logic [7:0][OUT_WIDTH-1:0]     port_out_data;

    logic [7:0]                    pipe_clk;
    logic [7:0]                    pipe_rst_n;
    logic [7:0]                    pipe_in_valid;
    logic [7:0]                    pipe_in_ready;
    logic [7:0][IN_WIDTH-1:0]      pipe_in_data;
    logic [7:0]                    pipe_out_valid;
    logic [7:0]                    pipe_out_ready;
    logic [7:0][OUT_WIDTH-1:0]     pipe_out_data;
    logic [7:0]                    desc_request;
    logic [7:0][7:0]               desc_request_key;
    logic [7:0]                    desc_response;
    logic [7:0][127:0]             desc_response_data;
    logic [7:0][3:0]               pipe_event;
    logic [7:0]                    pipe_busy;
    logic [7:0]                    pipe_bist_done;
    logic [7:0][1:0]               pipe_bist_fail;
    logic [8:0][3:0]               scan_chain;

    logic [7:0]                    pipe_idle;
    logic [7:0]                    pipe_quiet;
    logic [7:0]                    was_open;
    logic [31:0]                   event_pulse;

    logic                          core_request;
    logic                          core_write;
    logic [6:0]                    core_address;
    logic [8:0]                    core_data;
    logic [127:0]                  apb_key_data;
    logic                          core_acknowledge;
    logic                          core_error;
    logic [31:0]                   core_read_data;

    logic [7:0]                    pipe_enable;
    logic                          gate_override;
    logic                          key_write;
    logic [7:0]                    key_index;
    logic [127:0]                  key_data;
    logic                          bist_request;
    logic                          bist_start;
    logic                          bist_running;
    logic                          bist_done;
    logic                          bist_refused;
    logic                          bist_pass;
    logic [17:0]                   bist_fail;
    logic [1:0]                    key_bist_done;
    logic [1:0]                    key_bist_fail;
    logic                          counter_clear;
    logic [4:0]                    counter_index;
    logic [31:0]                   counter_value;

    logic                          rx_enable;
    logic                          rx_write;
    logic [7:0]                    rx_address;
    logic [1:0]                    rx_pipe;
    logic [127:0]                  rx_read_data;
    logic                          tx_enable;
    logic                          tx_write;
    logic [7:0]                    tx_address;
    logic [1:0]                    tx_pipe;
    logic [127:0]                  tx_read_data;

    // resets
    pie_reset_sync #(
        .REGISTERED_EARLY (1'b1)
    ) u_core_reset (
        .clk           (clk),
        .reset_pin_n   (rst_n),
        .test_mode     (test_mode),
        .reset_n       (core_rst_n),
        .early_reset_n (core_early_rst_n)
    );

    pie_reset_sync u_apb_reset (
        .clk           (pclk),
        .reset_pin_n   (presetn),
        .test_mode     (test_mode),
        .reset_n       (apb_rst_n),
        .early_reset_n (apb_early_rst_n)
    );

    always_ff @(posedge clk) begin
        if (!core_rst_n)
            reset_tail <= 4'hF;
        else
            reset_tail <= {reset_tail[2:0], 1'b0};
    end

    assign reset_hold = ~core_rst_n | reset_tail[3];

    // stream ports
    assign port_in_valid[0] = trn_rx0_tvalid;
    assign port_in_data[0] = {trn_rx0_tuser, trn_rx0_tlast, trn_rx0_tkeep, trn_rx0_tdata};
    assign trn_rx0_tready = port_in_ready[0];

    assign port_in_valid[1] = trn_rx1_tvalid;
    assign port_in_data[1] = {trn_rx1_tuser, trn_rx1_tlast, trn_rx1_tkeep, trn_rx1_tdata};
    assign trn_rx1_tready = port_in_ready[1];

    assign port_in_valid[2] = trn_rx2_tvalid;
    assign port_in_data[2] = {trn_rx2_tuser, trn_rx2_tlast, trn_rx2_tkeep, trn_rx2_tdata};
    assign trn_rx2_tready = port_in_ready[2];

    assign port_in_valid[3] = trn_rx3_tvalid;
    assign port_in_data[3] = {trn_rx3_tuser, trn_rx3_tlast, trn_rx3_tkeep, trn_rx3_tdata};
    assign trn_rx3_tready = port_in_ready[3];

    assign port_in_valid[4] = dma_tx0_tvalid;
    assign port_in_data[4] = {dma_tx0_tuser, dma_tx0_tlast, dma_tx0_tkeep, dma_tx0_tdata};
    assign dma_tx0_tready = port_in_ready[4];

    assign port_in_valid[5] = dma_tx1_tvalid;
    assign port_in_data[5] = {dma_tx1_tuser, dma_tx1_tlast, dma_tx1_tkeep, dma_tx1_tdata};
    assign dma_tx1_tready = port_in_ready[5];

    assign port_in_valid[6] = dma_tx2_tvalid;
    assign port_in_data[6] = {dma_tx2_tuser, dma_tx2_tlast, dma_tx2_tkeep, dma_tx2_tdata};
    assign dma_tx2_tready = port_in_ready[6];

    assign port_in_valid[7] = dma_tx3_tvalid;
    assign port_in_data[7] = {dma_tx3_tuser, dma_tx3_tlast, dma_tx3_tkeep, dma_tx3_tdata};
    assign dma_tx3_tready = port_in_ready[7];

    assign {dma_rx0_tuser, dma_rx0_tlast, dma_rx0_tkeep, dma_rx0_tdata} = port_out_data[0];
    assign dma_rx0_tvalid = port_out_valid[0];
    assign port_out_ready[0] = dma_rx0_tready;

    assign {dma_rx1_tuser, dma_rx1_tlast, dma_rx1_tkeep, dma_rx1_tdata} = port_out_data[1];
    assign dma_rx1_tvalid = port_out_valid[1];
    assign port_out_ready[1] = dma_rx1_tready;

    assign {dma_rx2_tuser, dma_rx2_tlast, dma_rx2_tkeep, dma_rx2_tdata} = port_out_data[2];
    assign dma_rx2_tvalid = port_out_valid[2];
    assign port_out_ready[2] = dma_rx2_tready;

    assign {dma_rx3_tuser, dma_rx3_tlast, dma_rx3_tkeep, dma_rx3_tdata} = port_out_data[3];
    assign dma_rx3_tvalid = port_out_valid[3];
    assign port_out_ready[3] = dma_rx3_tready;

    assign {trn_tx0_tuser, trn_tx0_tlast, trn_tx0_tkeep, trn_tx0_tdata} = port_out_data[4];
    assign trn_tx0_tvalid = port_out_valid[4];
    assign port_out_ready[4] = trn_tx0_tready;

    assign {trn_tx1_tuser, trn_tx1_tlast, trn_tx1_tkeep, trn_tx1_tdata} = port_out_data[5];
    assign trn_tx1_tvalid = port_out_valid[5];
    assign port_out_ready[5] = trn_tx1_tready;

    assign {trn_tx2_tuser, trn_tx2_tlast, trn_tx2_tkeep, trn_tx2_tdata} = port_out_data[6];
    assign trn_tx2_tvalid = port_out_valid[6];
    assign port_out_ready[6] = trn_tx2_tready;

    assign {trn_tx3_tuser, trn_tx3_tlast, trn_tx3_tkeep, trn_tx3_tdata} = port_out_data[7];
    assign trn_tx3_tvalid = port_out_valid[7];
    assign port_out_ready[7] = trn_tx3_tready;

    // port slices, root gates and admission
    for (genvar p = 0; p < 8; p++) begin : g_pipe
        logic slice_valid;
        logic port_seen;
        logic in_packet;
        logic present;
        logic transfer;

        pie_axis_slice #(
            .WIDTH  (IN_WIDTH),
            .LINGER (3)
        ) u_in_slice (
            .clk         (clk),
            .rst_n       (core_rst_n),
            .ready_rst_n (core_early_rst_n),
            .in_valid    (port_in_valid[p]),
            .in_ready    (port_in_ready[p]),
            .in_data     (port_in_data[p]),
            .in_seen     (port_seen),
            .out_valid   (slice_valid),
            .out_ready   (pipe_in_ready[p] & present),
            .out_data    (pipe_in_data[p])
        );

        // a pipe disabled in mid-packet takes the rest of the packet
        assign present = was_open[p] & (pipe_enable[p] | in_packet);
        assign pipe_in_valid[p] = slice_valid & present;
        assign transfer = pipe_in_valid[p] & pipe_in_ready[p];

        always_ff @(posedge clk) begin
            if (!core_rst_n)
                in_packet <= 1'b0;
            else if (transfer)
                in_packet <= ~pipe_in_data[p][144];
        end

        pie_axis_slice #(
            .WIDTH      (OUT_WIDTH),
            .RESET_MASK (OUT_CONTROL)
        ) u_out_slice (
            .clk         (clk),
            .rst_n       (core_rst_n),
            .ready_rst_n (core_rst_n),
            .in_valid    (pipe_out_valid[p]),
            .in_ready    (pipe_out_ready[p]),
            .in_data     (pipe_out_data[p]),
            .in_seen     (),
            .out_valid   (port_out_valid[p]),
            .out_ready   (port_out_ready[p]),
            .out_data    (port_out_data[p])
        );

        pie_root_gate u_root_gate (
            .clk            (clk),
            .rst_n          (core_rst_n),
            .scan_en        (scan_en),
            .pipe_busy      (pipe_busy[p]),
            .pipe_out_valid (pipe_out_valid[p]),
            .port_seen      (port_seen),
            .slice_valid    (slice_valid),
            .transfer       (transfer),
            .desc_request   (desc_request[p]),
            .desc_response  (desc_response[p]),
            .bist_active    (bist_running),
            .reset_hold     (reset_hold),
            .override       (gate_override),
            .gated_clk      (pipe_clk[p]),
            .was_open       (was_open[p]),
            .idle           (pipe_idle[p])
        );

        always_ff @(posedge clk) begin
            pipe_rst_n[p] <= core_rst_n;
        end

        // bist's idle test, a cycle old, with a packet taken in part counted as busy
        always_ff @(posedge clk) begin
            if (!core_rst_n)
                pipe_quiet[p] <= 1'b0;
            else
                pipe_quiet[p] <= pipe_idle[p] & ~in_packet;
        end

        // an event held over a stopped clock is counted once
        assign event_pulse[4*p +: 4] = pipe_event[p] & {4{was_open[p]}};
    end

    // partitions
    pie_pipe u_rx0 (
        .clk            (pipe_clk[0]),
        .rst_n          (pipe_rst_n[0]),
        .pipe_dir       (1'b0),
        .in_tdata       (pipe_in_data[0][127:0]),
        .in_tkeep       (pipe_in_data[0][143:128]),
        .in_tlast       (pipe_in_data[0][144]),
        .in_tuser       (pipe_in_data[0][208:145]),
        .in_tvalid      (pipe_in_valid[0]),
        .in_tready      (pipe_in_ready[0]),
        .out_tdata      (pipe_out_data[0][127:0]),
        .out_tkeep      (pipe_out_data[0][143:128]),
        .out_tlast      (pipe_out_data[0][144]),
        .out_tuser      (pipe_out_data[0][176:145]),
        .out_tvalid     (pipe_out_valid[0]),
        .out_tready     (pipe_out_ready[0]),
        .desc_req_valid (desc_request[0]),
        .desc_req_key   (desc_request_key[0]),
        .desc_rsp_valid (desc_response[0]),
        .desc_rsp_data  (desc_response_data[0]),
        .err_event      (pipe_event[0]),
        .busy           (pipe_busy[0]),
        .bist_start     (bist_start),
        .bist_busy      (),
        .bist_done      (pipe_bist_done[0]),
        .bist_fail      (pipe_bist_fail[0]),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[0]),
        .scan_out       (scan_chain[1])
    );

    pie_pipe u_rx1 (
        .clk            (pipe_clk[1]),
        .rst_n          (pipe_rst_n[1]),
        .pipe_dir       (1'b0),
        .in_tdata       (pipe_in_data[1][127:0]),
        .in_tkeep       (pipe_in_data[1][143:128]),
        .in_tlast       (pipe_in_data[1][144]),
        .in_tuser       (pipe_in_data[1][208:145]),
        .in_tvalid      (pipe_in_valid[1]),
        .in_tready      (pipe_in_ready[1]),
        .out_tdata      (pipe_out_data[1][127:0]),
        .out_tkeep      (pipe_out_data[1][143:128]),
        .out_tlast      (pipe_out_data[1][144]),
        .out_tuser      (pipe_out_data[1][176:145]),
        .out_tvalid     (pipe_out_valid[1]),
        .out_tready     (pipe_out_ready[1]),
        .desc_req_valid (desc_request[1]),
        .desc_req_key   (desc_request_key[1]),
        .desc_rsp_valid (desc_response[1]),
        .desc_rsp_data  (desc_response_data[1]),
        .err_event      (pipe_event[1]),
        .busy           (pipe_busy[1]),
        .bist_start     (bist_start),
        .bist_busy      (),
        .bist_done      (pipe_bist_done[1]),
        .bist_fail      (pipe_bist_fail[1]),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[1]),
        .scan_out       (scan_chain[2])
    );

    pie_pipe u_rx2 (
        .clk            (pipe_clk[2]),
        .rst_n          (pipe_rst_n[2]),
        .pipe_dir       (1'b0),
        .in_tdata       (pipe_in_data[2][127:0]),
        .in_tkeep       (pipe_in_data[2][143:128]),
        .in_tlast       (pipe_in_data[2][144]),
        .in_tuser       (pipe_in_data[2][208:145]),
        .in_tvalid      (pipe_in_valid[2]),
        .in_tready      (pipe_in_ready[2]),
        .out_tdata      (pipe_out_data[2][127:0]),
        .out_tkeep      (pipe_out_data[2][143:128]),
        .out_tlast      (pipe_out_data[2][144]),
        .out_tuser      (pipe_out_data[2][176:145]),
        .out_tvalid     (pipe_out_valid[2]),
        .out_tready     (pipe_out_ready[2]),
        .desc_req_valid (desc_request[2]),
        .desc_req_key   (desc_request_key[2]),
        .desc_rsp_valid (desc_response[2]),
        .desc_rsp_data  (desc_response_data[2]),
        .err_event      (pipe_event[2]),
        .busy           (pipe_busy[2]),
        .bist_start     (bist_start),
        .bist_busy      (),
        .bist_done      (pipe_bist_done[2]),
        .bist_fail      (pipe_bist_fail[2]),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[2]),
        .scan_out       (scan_chain[3])
    );

    pie_pipe u_rx3 (
        .clk            (pipe_clk[3]),
        .rst_n          (pipe_rst_n[3]),
        .pipe_dir       (1'b0),
        .in_tdata       (pipe_in_data[3][127:0]),
        .in_tkeep       (pipe_in_data[3][143:128]),
        .in_tlast       (pipe_in_data[3][144]),
        .in_tuser       (pipe_in_data[3][208:145]),
        .in_tvalid      (pipe_in_valid[3]),
        .in_tready      (pipe_in_ready[3]),
        .out_tdata      (pipe_out_data[3][127:0]),
        .out_tkeep      (pipe_out_data[3][143:128]),
        .out_tlast      (pipe_out_data[3][144]),
        .out_tuser      (pipe_out_data[3][176:145]),
        .out_tvalid     (pipe_out_valid[3]),
        .out_tready     (pipe_out_ready[3]),
        .desc_req_valid (desc_request[3]),
        .desc_req_key   (desc_request_key[3]),
        .desc_rsp_valid (desc_response[3]),
        .desc_rsp_data  (desc_response_data[3]),
        .err_event      (pipe_event[3]),
        .busy           (pipe_busy[3]),
        .bist_start     (bist_start),
        .bist_busy      (),
        .bist_done      (pipe_bist_done[3]),
        .bist_fail      (pipe_bist_fail[3]),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[3]),
        .scan_out       (scan_chain[4])
    );

    pie_pipe u_tx0 (
        .clk            (pipe_clk[4]),
        .rst_n          (pipe_rst_n[4]),
        .pipe_dir       (1'b1),
        .in_tdata       (pipe_in_data[4][127:0]),
        .in_tkeep       (pipe_in_data[4][143:128]),
        .in_tlast       (pipe_in_data[4][144]),
        .in_tuser       (pipe_in_data[4][208:145]),
        .in_tvalid      (pipe_in_valid[4]),
        .in_tready      (pipe_in_ready[4]),
        .out_tdata      (pipe_out_data[4][127:0]),
        .out_tkeep      (pipe_out_data[4][143:128]),
        .out_tlast      (pipe_out_data[4][144]),
        .out_tuser      (pipe_out_data[4][176:145]),
        .out_tvalid     (pipe_out_valid[4]),
        .out_tready     (pipe_out_ready[4]),
        .desc_req_valid (desc_request[4]),
        .desc_req_key   (desc_request_key[4]),
        .desc_rsp_valid (desc_response[4]),
        .desc_rsp_data  (desc_response_data[4]),
        .err_event      (pipe_event[4]),
        .busy           (pipe_busy[4]),
        .bist_start     (bist_start),
        .bist_busy      (),
        .bist_done      (pipe_bist_done[4]),
        .bist_fail      (pipe_bist_fail[4]),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[4]),
        .scan_out       (scan_chain[5])
    );

    pie_pipe u_tx1 (
        .clk            (pipe_clk[5]),
        .rst_n          (pipe_rst_n[5]),
        .pipe_dir       (1'b1),
        .in_tdata       (pipe_in_data[5][127:0]),
        .in_tkeep       (pipe_in_data[5][143:128]),
        .in_tlast       (pipe_in_data[5][144]),
        .in_tuser       (pipe_in_data[5][208:145]),
        .in_tvalid      (pipe_in_valid[5]),
        .in_tready      (pipe_in_ready[5]),
        .out_tdata      (pipe_out_data[5][127:0]),
        .out_tkeep      (pipe_out_data[5][143:128]),
        .out_tlast      (pipe_out_data[5][144]),
        .out_tuser      (pipe_out_data[5][176:145]),
        .out_tvalid     (pipe_out_valid[5]),
        .out_tready     (pipe_out_ready[5]),
        .desc_req_valid (desc_request[5]),
        .desc_req_key   (desc_request_key[5]),
        .desc_rsp_valid (desc_response[5]),
        .desc_rsp_data  (desc_response_data[5]),
        .err_event      (pipe_event[5]),
        .busy           (pipe_busy[5]),
        .bist_start     (bist_start),
        .bist_busy      (),
        .bist_done      (pipe_bist_done[5]),
        .bist_fail      (pipe_bist_fail[5]),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[5]),
        .scan_out       (scan_chain[6])
    );

    pie_pipe u_tx2 (
        .clk            (pipe_clk[6]),
        .rst_n          (pipe_rst_n[6]),
        .pipe_dir       (1'b1),
        .in_tdata       (pipe_in_data[6][127:0]),
        .in_tkeep       (pipe_in_data[6][143:128]),
        .in_tlast       (pipe_in_data[6][144]),
        .in_tuser       (pipe_in_data[6][208:145]),
        .in_tvalid      (pipe_in_valid[6]),
        .in_tready      (pipe_in_ready[6]),
        .out_tdata      (pipe_out_data[6][127:0]),
        .out_tkeep      (pipe_out_data[6][143:128]),
        .out_tlast      (pipe_out_data[6][144]),
        .out_tuser      (pipe_out_data[6][176:145]),
        .out_tvalid     (pipe_out_valid[6]),
        .out_tready     (pipe_out_ready[6]),
        .desc_req_valid (desc_request[6]),
        .desc_req_key   (desc_request_key[6]),
        .desc_rsp_valid (desc_response[6]),
        .desc_rsp_data  (desc_response_data[6]),
        .err_event      (pipe_event[6]),
        .busy           (pipe_busy[6]),
        .bist_start     (bist_start),
        .bist_busy      (),
        .bist_done      (pipe_bist_done[6]),
        .bist_fail      (pipe_bist_fail[6]),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[6]),
        .scan_out       (scan_chain[7])
    );

    pie_pipe u_tx3 (
        .clk            (pipe_clk[7]),
        .rst_n          (pipe_rst_n[7]),
        .pipe_dir       (1'b1),
        .in_tdata       (pipe_in_data[7][127:0]),
        .in_tkeep       (pipe_in_data[7][143:128]),
        .in_tlast       (pipe_in_data[7][144]),
        .in_tuser       (pipe_in_data[7][208:145]),
        .in_tvalid      (pipe_in_valid[7]),
        .in_tready      (pipe_in_ready[7]),
        .out_tdata      (pipe_out_data[7][127:0]),
        .out_tkeep      (pipe_out_data[7][143:128]),
        .out_tlast      (pipe_out_data[7][144]),
        .out_tuser      (pipe_out_data[7][176:145]),
        .out_tvalid     (pipe_out_valid[7]),
        .out_tready     (pipe_out_ready[7]),
        .desc_req_valid (desc_request[7]),
        .desc_req_key   (desc_request_key[7]),
        .desc_rsp_valid (desc_response[7]),
        .desc_rsp_data  (desc_response_data[7]),
        .err_event      (pipe_event[7]),
        .busy           (pipe_busy[7]),
        .bist_start     (bist_start),
        .bist_busy      (),
        .bist_done      (pipe_bist_done[7]),
        .bist_fail      (pipe_bist_fail[7]),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[7]),
        .scan_out       (scan_chain[8])
    );

    assign scan_chain[0] = scan_in[3:0];
    assign scan_out = {1'b0, scan_chain[8]};

    // key table and descriptor path
    pie_key_arb u_arb_rx (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .request        (desc_request[3:0]),
        .request_key    (desc_request_key[3:0]),
        .write          (key_write),
        .write_index    (key_index),
        .access_enable  (rx_enable),
        .access_write   (rx_write),
        .access_address (rx_address),
        .access_pipe    (rx_pipe)
    );

    pie_key_arb u_arb_tx (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .request        (desc_request[7:4]),
        .request_key    (desc_request_key[7:4]),
        .write          (key_write),
        .write_index    (key_index),
        .access_enable  (tx_enable),
        .access_write   (tx_write),
        .access_address (tx_address),
        .access_pipe    (tx_pipe)
    );

    pie_key_table u_key_table (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .bist_select  (bist_running),
        .bist_start   (bist_start),
        .rx_enable    (rx_enable),
        .rx_write     (rx_write),
        .rx_address   (rx_address),
        .tx_enable    (tx_enable),
        .tx_write     (tx_write),
        .tx_address   (tx_address),
        .write_data   (key_data),
        .rx_read_data (rx_read_data),
        .tx_read_data (tx_read_data),
        .bist_done    (key_bist_done),
        .bist_fail    (key_bist_fail)
    );

    pie_desc_fanout u_fanout_rx (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .read           (rx_enable & ~rx_write),
        .read_pipe      (rx_pipe),
        .read_data      (rx_read_data),
        .response_valid (desc_response[3:0]),
        .response_data  (desc_response_data[3:0])
    );

    pie_desc_fanout u_fanout_tx (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .read           (tx_enable & ~tx_write),
        .read_pipe      (tx_pipe),
        .read_data      (tx_read_data),
        .response_valid (desc_response[7:4]),
        .response_data  (desc_response_data[7:4])
    );

    // error counters
    pie_err_counters u_counters (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .event_pulse (event_pulse),
        .clear       (counter_clear),
        .index       (counter_index),
        .value       (counter_value)
    );

    // bist
    pie_bist_ctrl u_bist (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .start_request (bist_request),
        .start_allowed (~|pipe_enable & &pipe_quiet),
        .pipe_done     (pipe_bist_done),
        .pipe_fail     (pipe_bist_fail),
        .key_done      (key_bist_done),
        .key_fail      (key_bist_fail),
        .start         (bist_start),
        .running       (bist_running),
        .done          (bist_done),
        .refused       (bist_refused),
        .pass          (bist_pass),
        .fail          (bist_fail)
    );

    // registers
    pie_apb u_apb (
        .pclk             (pclk),
        .rst_n            (apb_rst_n),
        .early_rst_n      (apb_early_rst_n),
        .paddr            (apb_paddr),
        .psel             (apb_psel),
        .penable          (apb_penable),
        .pwrite           (apb_pwrite),
        .pwdata           (apb_pwdata),
        .pstrb            (apb_pstrb),
        .prdata           (apb_prdata),
        .pready           (apb_pready),
        .pslverr          (apb_pslverr),
        .core_request     (core_request),
        .core_write       (core_write),
        .core_address     (core_address),
        .core_data        (core_data),
        .key_data         (apb_key_data),
        .core_acknowledge (core_acknowledge),
        .core_error       (core_error),
        .core_read_data   (core_read_data)
    );

    pie_core_regs u_core_regs (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .request         (core_request),
        .request_write   (core_write),
        .request_address (core_address),
        .request_data    (core_data),
        .request_key     (apb_key_data),
        .acknowledge     (core_acknowledge),
        .response_error  (core_error),
        .response_data   (core_read_data),
        .pipe_enable     (pipe_enable),
        .gate_override   (gate_override),
        .key_write       (key_write),
        .key_index       (key_index),
        .key_data        (key_data),
        .pipe_busy       (pipe_busy),
        .bist_request    (bist_request),
        .bist_running    (bist_running),
        .bist_done       (bist_done),
        .bist_refused    (bist_refused),
        .bist_pass       (bist_pass),
        .bist_fail       (bist_fail),
        .counter_clear   (counter_clear),
        .counter_index   (counter_index),
        .counter_value   (counter_value)
    );

endmodule
