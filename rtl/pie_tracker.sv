module pie_tracker (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         beat_valid,
    output logic         beat_ready,
    input  logic         beat_first,
    input  logic         beat_last,
    input  logic [4:0]   beat_count,
    input  logic [127:0] beat_data,

    input  logic         packet_pass,
    input  logic         packet_key_invalid,
    input  logic         packet_context_invalid,
    input  logic [1:0]   packet_mode,
    input  logic         packet_write_back,
    input  logic [7:0]   packet_context,
    input  logic [7:0]   packet_key,
    input  logic [31:0]  packet_ref_tag,
    input  logic         packet_in_4k,
    input  logic         packet_in_pi,
    input  logic         packet_in_ip,
    input  logic         packet_out_4k,
    input  logic         packet_out_pi,
    input  logic         packet_out_ip,
    input  logic         packet_check_guard,
    input  logic         packet_check_app,
    input  logic         packet_check_ref,
    input  logic [15:0]  packet_app_tag,
    input  logic [15:0]  packet_app_mask,
    input  logic [31:0]  packet_ref_offset,
    input  logic [50:0]  context_position,

    output logic         track_valid,
    input  logic         track_ready,
    output logic         track_first,
    output logic         track_last,
    output logic [127:0] track_data,
    output logic [4:0]   track_data_a,
    output logic [4:0]   track_a_end,
    output logic [3:0]   track_pi_count,
    output logic [2:0]   track_pi_first,
    output logic [4:0]   track_data_b,
    output logic         track_split,
    output logic [11:0]  track_offset,
    output logic [34:0]  track_tag,
    output logic [50:0]  track_position,

    output logic         info_pass,
    output logic         info_key_invalid,
    output logic         info_context_invalid,
    output logic [1:0]   info_mode,
    output logic         info_write_back,
    output logic [7:0]   info_context,
    output logic [7:0]   info_key,
    output logic         info_in_4k,
    output logic         info_in_ip,
    output logic         info_out_4k,
    output logic         info_out_pi,
    output logic         info_out_ip,
    output logic         info_check_guard,
    output logic         info_check_app,
    output logic         info_check_ref,
    output logic [15:0]  info_app_tag,
    output logic [15:0]  info_app_mask,
    output logic [31:0]  info_ref_offset,

    output logic         active
);

    localparam logic [1:0] MODE_LOAD = 2'd1;
    localparam logic [1:0] MODE_ZERO = 2'd2;

    // flow position: next data offset, pi progress, extended input tag
    logic [11:0] offset;
    logic        in_pi_field;
    logic [2:0]  pi_seen;
    logic [34:0] tag;

    logic take;
    logic info_in_pi;

    assign beat_ready = track_ready;
    assign take       = beat_valid && beat_ready;

    // settings of the packet this beat belongs to
    logic pass;
    logic in_4k;
    logic in_pi;

    assign pass   = beat_first ? packet_pass : info_pass;
    assign in_4k  = beat_first ? packet_in_4k : info_in_4k;
    assign in_pi  = beat_first ? packet_in_pi : info_in_pi;

    // position at the start of the beat
    logic [11:0] base_offset;
    logic        base_in_pi;
    logic [2:0]  base_pi_seen;
    logic [34:0] base_tag;

    always_comb begin
        base_offset  = offset;
        base_in_pi   = in_pi_field;
        base_pi_seen = pi_seen;
        base_tag     = tag;
        if (beat_first && (packet_mode == MODE_LOAD)) begin
            base_offset  = context_position[11:0];
            base_pi_seen = context_position[14:12];
            base_in_pi   = context_position[15];
            base_tag     = context_position[50:16];
        end else if (beat_first && (packet_mode == MODE_ZERO)) begin
            base_offset  = 12'd0;
            base_pi_seen = 3'd0;
            base_in_pi   = 1'b0;
            base_tag     = {3'd0, packet_ref_tag};
        end
    end

    // lanes of the beat: data a, then pi, then data b
    logic        near_end;
    logic [4:0]  lane_sum;
    logic [4:0]  pi_sum;
    logic        block_ends;
    logic [7:0]  window_next;
    logic [4:0]  data_a;
    logic [3:0]  pi_count;
    logic [2:0]  pi_first;
    logic [4:0]  data_b;
    logic        record_done;
    logic        next_in_pi;
    logic [2:0]  next_pi_seen;
    logic [11:0] next_offset;
    logic [4:0]  a_end;
    logic        split;

    assign near_end    = (&base_offset[8:4]) && (!in_4k || (&base_offset[11:9]));
    assign lane_sum    = {1'b0, base_offset[3:0]} + beat_count;
    assign pi_sum      = {2'b0, base_pi_seen} + beat_count;
    assign block_ends  = !base_in_pi && near_end && lane_sum[4];
    assign window_next = base_offset[11:4] + 8'd1;

    // data never crosses a window boundary after a block end, so the offset needs no adder
    always_comb begin
        data_a       = beat_count;
        pi_count     = 4'd0;
        pi_first     = 3'd0;
        data_b       = 5'd0;
        record_done  = 1'b0;
        next_in_pi   = base_in_pi;
        next_pi_seen = base_pi_seen;
        next_offset  = {base_offset[11:4] + {7'd0, lane_sum[4]}, lane_sum[3:0]};
        a_end        = lane_sum;
        if (pass) begin
            next_in_pi   = in_pi_field;
            next_pi_seen = pi_seen;
            next_offset  = offset;
            a_end        = beat_count;
        end else if (base_in_pi) begin
            data_a      = 5'd0;
            pi_first    = base_pi_seen;
            a_end       = 5'd0;
            next_offset = base_offset;
            if (pi_sum[4] || pi_sum[3]) begin
                pi_count     = 4'd8 - {1'b0, base_pi_seen};
                data_b       = pi_sum - 5'd8;
                record_done  = 1'b1;
                next_in_pi   = 1'b0;
                next_pi_seen = 3'd0;
                next_offset  = {base_offset[11:4], data_b[3:0]};
            end else begin
                pi_count     = beat_count[3:0];
                next_pi_seen = pi_sum[2:0];
            end
        end else if (block_ends && in_pi) begin
            data_a = 5'd16 - {1'b0, base_offset[3:0]};
            a_end  = 5'd16;
            if (lane_sum[3]) begin
                pi_count     = 4'd8;
                data_b       = {2'd0, lane_sum[2:0]};
                record_done  = 1'b1;
                next_in_pi   = 1'b0;
                next_pi_seen = 3'd0;
            end else begin
                pi_count     = {1'b0, lane_sum[2:0]};
                next_in_pi   = 1'b1;
                next_pi_seen = lane_sum[2:0];
            end
            next_offset = {window_next, 1'b0, data_b[2:0]};
        end else begin
            record_done = block_ends;
        end
    end

    // a last beat whose data spans two aligned windows needs two strip cycles
    assign split = beat_last && !pass
                   && (((pi_count == 4'd0) && (a_end > 5'd16))
                       || ((pi_count != 4'd0) && (data_a != 5'd0) && (data_b != 5'd0)));

    logic [34:0] next_tag;

    assign next_tag = base_tag + 35'd1;

    // stage register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            track_valid <= 1'b0;
        end else if (beat_ready) begin
            track_valid <= beat_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            track_first        <= beat_first;
            track_last         <= beat_last;
            track_data         <= beat_data;
            track_data_a       <= data_a;
            track_a_end        <= a_end;
            track_pi_count     <= pi_count;
            track_pi_first     <= pi_first;
            track_data_b       <= data_b;
            track_split        <= split;
            track_offset       <= pass ? 12'd0 : base_offset;
            track_tag          <= base_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            offset      <= 12'd0;
            in_pi_field <= 1'b0;
            pi_seen     <= 3'd0;
            tag         <= 35'd0;
        end else if (take && !pass) begin
            offset      <= next_offset;
            in_pi_field <= next_in_pi;
            pi_seen     <= next_pi_seen;
            tag         <= record_done ? next_tag : base_tag;
        end
    end

    assign track_position = {tag, in_pi_field, pi_seen, offset};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            info_pass <= 1'b1;
        end else if (take && beat_first) begin
            info_pass <= packet_pass;
        end
    end

    always_ff @(posedge clk) begin
        if (take && beat_first) begin
            info_key_invalid     <= packet_key_invalid;
            info_context_invalid <= packet_context_invalid;
            info_mode            <= packet_mode;
            info_write_back      <= packet_write_back;
            info_context         <= packet_context;
            info_key             <= packet_key;
            info_in_4k           <= packet_in_4k;
            info_in_pi           <= packet_in_pi;
            info_in_ip           <= packet_in_ip;
            info_out_4k          <= packet_out_4k;
            info_out_pi          <= packet_out_pi;
            info_out_ip          <= packet_out_ip;
            info_check_guard     <= packet_check_guard;
            info_check_app       <= packet_check_app;
            info_check_ref       <= packet_check_ref;
            info_app_tag         <= packet_app_tag;
            info_app_mask        <= packet_app_mask;
            info_ref_offset      <= packet_ref_offset;
        end
    end

    assign active = beat_valid || track_valid;

endmodule
