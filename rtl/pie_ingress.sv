module pie_ingress (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pipe_dir,
    input  logic         bist_clear,
    input  logic         bist_running,

    input  logic [127:0] in_tdata,
    input  logic [15:0]  in_tkeep,
    input  logic         in_tlast,
    input  logic [63:0]  in_tuser,
    input  logic         in_tvalid,
    output logic         in_tready,

    output logic         desc_req_valid,
    output logic [7:0]   desc_req_key,
    input  logic         desc_rsp_valid,
    input  logic [127:0] desc_rsp_data,

    output logic         beat_valid,
    input  logic         beat_ready,
    output logic         beat_first,
    output logic         beat_last,
    output logic [4:0]   beat_count,
    output logic [127:0] beat_data,

    output logic         packet_pass,
    output logic         packet_key_invalid,
    output logic         packet_context_invalid,
    output logic [1:0]   packet_mode,
    output logic         packet_write_back,
    output logic [7:0]   packet_context,
    output logic [7:0]   packet_key,
    output logic [31:0]  packet_ref_tag,
    output logic         packet_in_4k,
    output logic         packet_in_pi,
    output logic         packet_in_ip,
    output logic         packet_out_4k,
    output logic         packet_out_pi,
    output logic         packet_out_ip,
    output logic         packet_check_guard,
    output logic         packet_check_app,
    output logic         packet_check_ref,
    output logic [15:0]  packet_app_tag,
    output logic [15:0]  packet_app_mask,
    output logic [31:0]  packet_ref_offset,

    output logic [7:0]   lookup_context,
    input  logic         lookup_valid,
    output logic         read_request,
    output logic [7:0]   read_context,
    input  logic         read_grant,
    output logic         valid_update,
    output logic [7:0]   valid_context,
    output logic         valid_value,

    input  logic         retire,
    input  logic         context_release,

    output logic         busy,
    output logic         active
);

    localparam int FIFO_DEPTH   = 16;
    localparam int HEADER_DEPTH = 4;
    localparam int FLIGHT_DEPTH = 8;

    localparam logic [1:0] MODE_CONTINUE = 2'd0;
    localparam logic [1:0] MODE_LOAD     = 2'd1;
    localparam logic [1:0] MODE_ZERO     = 2'd2;

    // input pin register
    logic         accept;
    logic         expect_first;
    logic         pin_valid;
    logic         pin_first;
    logic         pin_last;
    logic [127:0] pin_data;
    logic [15:0]  pin_keep;
    logic [31:0]  pin_ref_tag;
    logic [7:0]   pin_key;
    logic [7:0]   pin_context;
    logic         pin_start;
    logic         pin_end;

    assign accept = in_tvalid && in_tready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pin_valid    <= 1'b0;
            expect_first <= 1'b1;
        end else begin
            pin_valid <= accept;
            if (accept) begin
                expect_first <= in_tlast;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            pin_data  <= in_tdata;
            pin_keep  <= in_tkeep;
            pin_last  <= in_tlast;
            pin_first <= expect_first;
        end
        if (accept && expect_first) begin
            pin_ref_tag <= in_tuser[31:0];
            pin_key     <= in_tuser[39:32];
            pin_context <= in_tuser[47:40];
            pin_start   <= in_tuser[48];
            pin_end     <= in_tuser[49];
        end
    end

    // lookahead fifo
    logic [127:0] fifo_data  [FIFO_DEPTH];
    logic [4:0]   fifo_count [FIFO_DEPTH];
    logic         fifo_last  [FIFO_DEPTH];
    logic [3:0]   fifo_write;
    logic [3:0]   fifo_read;
    logic [4:0]   fifo_level;
    logic         fifo_pop;
    logic [127:0] pin_clean;
    logic [4:0]   pin_bytes;

    always_comb begin
        pin_bytes = 5'd0;
        for (int lane = 0; lane < 16; lane++) begin
            pin_clean[8 * lane +: 8] = pin_keep[lane] ? pin_data[8 * lane +: 8] : 8'h00;
            pin_bytes = pin_bytes + {4'd0, pin_keep[lane]};
        end
    end

    always_ff @(posedge clk) begin
        if (pin_valid) begin
            fifo_data[fifo_write]  <= pin_clean;
            fifo_count[fifo_write] <= pin_bytes;
            fifo_last[fifo_write]  <= pin_last;
        end
    end

    // head entry count and last flag
    logic [3:0] fifo_next;
    logic [4:0] head_count;
    logic       head_last;

    assign fifo_next = fifo_read + 4'd1;

    always_ff @(posedge clk) begin
        if (fifo_pop) begin
            if (pin_valid && (fifo_write == fifo_next)) begin
                head_count <= pin_bytes;
                head_last  <= pin_last;
            end else begin
                head_count <= fifo_count[fifo_next];
                head_last  <= fifo_last[fifo_next];
            end
        end else if (pin_valid && (fifo_write == fifo_read)) begin
            head_count <= pin_bytes;
            head_last  <= pin_last;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fifo_write <= 4'd0;
            fifo_read  <= 4'd0;
            fifo_level <= 5'd0;
        end else begin
            if (pin_valid) begin
                fifo_write <= fifo_write + 4'd1;
            end
            if (fifo_pop) begin
                fifo_read <= fifo_read + 4'd1;
            end
            fifo_level <= fifo_level + {4'd0, pin_valid} - {4'd0, fifo_pop};
        end
    end

    // packet headers waiting for dispatch
    logic [31:0] header_ref_tag [HEADER_DEPTH];
    logic [7:0]  header_key     [HEADER_DEPTH];
    logic [7:0]  header_context [HEADER_DEPTH];
    logic        header_start   [HEADER_DEPTH];
    logic        header_end     [HEADER_DEPTH];
    logic [1:0]  header_write;
    logic [1:0]  header_read;
    logic [2:0]  header_level;
    logic        header_push;
    logic        dispatch;
    logic        dispatched;
    logic [7:0]  dispatched_context;
    logic        dispatched_write_back;
    logic        dispatched_load;

    assign header_push = pin_valid && pin_first;

    always_ff @(posedge clk) begin
        if (header_push) begin
            header_ref_tag[header_write] <= pin_ref_tag;
            header_key[header_write]     <= pin_key;
            header_context[header_write] <= pin_context;
            header_start[header_write]   <= pin_start;
            header_end[header_write]     <= pin_end;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            header_write <= 2'd0;
            header_read  <= 2'd0;
            header_level <= 3'd0;
        end else begin
            if (header_push) begin
                header_write <= header_write + 2'd1;
            end
            if (dispatch) begin
                header_read <= header_read + 2'd1;
            end
            header_level <= header_level + {2'd0, header_push} - {2'd0, dispatch};
        end
    end

    logic        head_present;
    logic        response_valid;
    logic [31:0] head_ref_tag;
    logic [7:0]  head_key;
    logic [7:0]  head_context;
    logic        head_start;
    logic        head_end;

    assign head_present = header_level != 3'd0;
    assign head_ref_tag = header_ref_tag[header_read];
    assign head_key     = head_present ? header_key[header_read] : pin_key;
    assign head_context = head_present ? header_context[header_read] : pin_context;
    assign head_start   = header_start[header_read];
    assign head_end     = header_end[header_read];

    // input ready, with room for the two beats that can follow its fall
    logic [4:0] occupancy;
    logic [2:0] header_occupancy;
    logic       ready_next;

    assign occupancy        = fifo_level + {4'd0, pin_valid};
    assign header_occupancy = header_level + {2'd0, header_push};
    assign ready_next       = !bist_running && (occupancy <= 5'd14)
                              && (header_occupancy <= 3'(HEADER_DEPTH - 2));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_tready <= 1'b0;
        end else begin
            in_tready <= ready_next;
        end
    end

    // descriptor request and response
    logic        head_requested;
    logic        request_pending;
    logic        request_now;
    logic [73:0] response_data;
    logic        descriptor_valid;
    logic        key_valid;
    logic        in_4k;
    logic        in_pi;
    logic        in_ip;
    logic        out_4k;
    logic        out_pi;
    logic        out_ip;
    logic        check_guard;
    logic        check_app;
    logic        check_ref;
    logic [15:0] app_tag;
    logic [15:0] app_mask;
    logic [31:0] ref_offset;

    assign request_now = (head_present || header_push) && !head_requested
                         && !request_pending && !descriptor_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            desc_req_valid  <= 1'b0;
            head_requested  <= 1'b0;
            request_pending <= 1'b0;
            response_valid  <= 1'b0;
        end else begin
            desc_req_valid <= request_now;
            response_valid <= desc_rsp_valid;
            if (request_now) begin
                head_requested  <= 1'b1;
                request_pending <= 1'b1;
            end else if (dispatch) begin
                head_requested <= 1'b0;
            end
            if (response_valid) begin
                request_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            desc_req_key <= 8'd0;
        end else if (request_now) begin
            desc_req_key <= head_key;
        end
    end

    always_ff @(posedge clk) begin
        if (desc_rsp_valid) begin
            response_data <= {desc_rsp_data[79:16], desc_rsp_data[9:0]};
        end
    end

    // descriptor register, formats seen from this pipe's direction
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            descriptor_valid <= 1'b0;
        end else if (response_valid) begin
            descriptor_valid <= 1'b1;
        end else if (dispatch) begin
            descriptor_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (response_valid) begin
            key_valid   <= response_data[0];
            in_4k       <= pipe_dir ? response_data[4] : response_data[1];
            in_pi       <= pipe_dir ? response_data[5] : response_data[2];
            in_ip       <= pipe_dir ? response_data[6] : response_data[3];
            out_4k      <= pipe_dir ? response_data[1] : response_data[4];
            out_pi      <= pipe_dir ? response_data[2] : response_data[5];
            out_ip      <= pipe_dir ? response_data[3] : response_data[6];
            check_guard <= response_data[7];
            check_app   <= response_data[8];
            check_ref   <= response_data[9];
            app_tag     <= response_data[25:10];
            app_mask    <= response_data[41:26];
            ref_offset  <= response_data[73:42];
        end
    end

    // context valid bit and same-flow test for the head packet
    logic       chain_valid;
    logic [7:0] chain_context;
    logic       head_context_valid;
    logic       head_continues;

    assign lookup_context = head_context;

    always_ff @(posedge clk) begin
        head_context_valid <= lookup_valid;
        head_continues     <= chain_valid && (chain_context == head_context);
    end

    // packets dispatched and not yet retired
    logic [7:0] flight_context    [FLIGHT_DEPTH];
    logic       flight_write_back [FLIGHT_DEPTH];
    logic       flight_busy       [FLIGHT_DEPTH];
    logic [2:0] flight_write;
    logic [2:0] flight_read;
    logic [3:0] flight_level;
    logic       hazard;

    always_comb begin
        hazard = 1'b0;
        for (int entry = 0; entry < FLIGHT_DEPTH; entry++) begin
            if (flight_busy[entry] && flight_write_back[entry]
                && (flight_context[entry] == head_context)) begin
                hazard = 1'b1;
            end
        end
    end

    // head packet class, taken when its descriptor arrives. The valid bit and the same-flow test
    // have settled by then, since the last dispatch is at least seven cycles older.
    logic       key_invalid;
    logic       context_invalid;
    logic       pass;
    logic [1:0] mode;
    logic       flow_end;
    logic       write_back;
    logic       need_read;

    logic [31:0] start_tag;

    always_ff @(posedge clk) begin
        if (response_valid) begin
            start_tag       <= head_ref_tag;
            context_invalid <= !head_start && !head_context_valid;
            flow_end        <= head_end;
            if (head_start) begin
                mode <= MODE_ZERO;
            end else if (head_continues) begin
                mode <= MODE_CONTINUE;
            end else begin
                mode <= MODE_LOAD;
            end
        end
    end

    assign key_invalid = !key_valid;
    assign pass        = key_invalid || context_invalid;
    assign write_back  = !pass && !flow_end;
    assign need_read   = !pass && (mode == MODE_LOAD);

    // context read for the head packet
    logic [1:0] read_state;
    logic       context_busy;
    logic       head_ready;

    assign read_request = descriptor_valid && need_read && (read_state == 2'd0)
                          && !context_busy && !hazard;
    assign read_context = head_context;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_state <= 2'd0;
        end else if (dispatched) begin
            read_state <= 2'd0;
        end else if (read_request && read_grant) begin
            read_state <= 2'd1;
        end else if (read_state == 2'd1) begin
            read_state <= 2'd2;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            context_busy <= 1'b0;
        end else if (dispatched) begin
            context_busy <= dispatched_load;
        end else if (context_release) begin
            context_busy <= 1'b0;
        end
    end

    // dispatch of the head packet and streaming of its beats
    logic streaming;

    assign head_ready = descriptor_valid && (!need_read || (read_state == 2'd2))
                        && (flight_level != 4'(FLIGHT_DEPTH));
    assign beat_valid = (fifo_level != 5'd0) && (streaming || head_ready);
    assign fifo_pop   = beat_valid && beat_ready;
    assign dispatch   = fifo_pop && !streaming;
    assign beat_first = !streaming;
    assign beat_last  = head_last;
    assign beat_count = head_count;
    assign beat_data  = fifo_data[fifo_read];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            streaming <= 1'b0;
        end else if (fifo_pop) begin
            streaming <= !beat_last;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || bist_clear) begin
            chain_valid <= 1'b0;
        end else if (dispatched) begin
            chain_valid   <= dispatched_write_back;
            chain_context <= dispatched_context;
        end
    end

    // the bookkeeping of a dispatch is done in the next cycle, off the advance path. The next
    // packet cannot reach dispatch or take its class before then, because it waits for a descriptor.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dispatched <= 1'b0;
        end else begin
            dispatched <= dispatch;
        end
    end

    always_ff @(posedge clk) begin
        if (dispatch) begin
            dispatched_context    <= head_context;
            dispatched_write_back <= write_back;
            dispatched_load       <= need_read;
        end
    end

    assign valid_update  = dispatched;
    assign valid_context = dispatched_context;
    assign valid_value   = dispatched_write_back;

    always_ff @(posedge clk) begin
        if (dispatched) begin
            flight_context[flight_write]    <= dispatched_context;
            flight_write_back[flight_write] <= dispatched_write_back;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flight_write <= 3'd0;
            flight_read  <= 3'd0;
            flight_level <= 4'd0;
            for (int entry = 0; entry < FLIGHT_DEPTH; entry++) begin
                flight_busy[entry] <= 1'b0;
            end
        end else begin
            if (dispatched) begin
                flight_write              <= flight_write + 3'd1;
                flight_busy[flight_write] <= 1'b1;
            end
            if (retire) begin
                flight_read              <= flight_read + 3'd1;
                flight_busy[flight_read] <= 1'b0;
            end
            flight_level <= flight_level + {3'd0, dispatched} - {3'd0, retire};
        end
    end

    // packet settings handed over with the first beat
    assign packet_pass            = pass;
    assign packet_key_invalid     = key_invalid;
    assign packet_context_invalid = context_invalid;
    assign packet_mode            = mode;
    assign packet_write_back      = write_back;
    assign packet_context         = head_context;
    assign packet_key             = head_key;
    assign packet_ref_tag         = start_tag;
    assign packet_in_4k           = in_4k;
    assign packet_in_pi           = in_pi;
    assign packet_in_ip           = in_ip;
    assign packet_out_4k          = out_4k;
    assign packet_out_pi          = out_pi;
    assign packet_out_ip          = out_ip;
    assign packet_check_guard     = check_guard;
    assign packet_check_app       = check_app;
    assign packet_check_ref       = check_ref;
    assign packet_app_tag         = app_tag;
    assign packet_app_mask        = app_mask;
    assign packet_ref_offset      = ref_offset;

    assign busy   = pin_valid || (fifo_level != 5'd0) || head_present || request_pending
                    || response_valid || descriptor_valid || desc_req_valid || dispatched
                    || (flight_level != 4'd0);
    assign active = busy || in_tready || (ready_next != in_tready) || context_busy;

endmodule
