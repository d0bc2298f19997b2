module pie_realign_strip (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         track_valid,
    output logic         track_ready,
    input  logic         track_first,
    input  logic         track_last,
    input  logic [127:0] track_data,
    input  logic [4:0]   track_data_a,
    input  logic [4:0]   track_a_end,
    input  logic [3:0]   track_pi_count,
    input  logic [2:0]   track_pi_first,
    input  logic [4:0]   track_data_b,
    input  logic         track_split,
    input  logic [11:0]  track_offset,
    input  logic [34:0]  track_tag,
    input  logic [50:0]  track_position,

    input  logic         track_pass,
    input  logic         track_key_invalid,
    input  logic         track_context_invalid,
    input  logic [1:0]   track_mode,
    input  logic         track_write_back,
    input  logic [7:0]   track_context,
    input  logic [7:0]   track_key,
    input  logic         track_in_4k,
    input  logic         track_in_ip,
    input  logic         track_out_4k,
    input  logic         track_out_pi,
    input  logic         track_out_ip,
    input  logic         track_check_guard,
    input  logic         track_check_app,
    input  logic         track_check_ref,
    input  logic [15:0]  track_app_tag,
    input  logic [15:0]  track_app_mask,
    input  logic [31:0]  track_ref_offset,

    output logic         strip_valid,
    input  logic         strip_ready,
    output logic         strip_first,
    output logic         strip_last,
    output logic [127:0] strip_data,
    output logic [3:0]   strip_start,
    output logic [4:0]   strip_end,
    output logic         strip_check_start,
    output logic         strip_check_end,
    output logic         strip_generate_start,
    output logic         strip_generate_end,
    output logic [63:0]  strip_pi_data,
    output logic [7:0]   strip_pi_mask,
    output logic         strip_pi_done,
    output logic [31:0]  strip_expected_tag,
    output logic [31:0]  strip_output_base,
    output logic [50:0]  strip_position,

    output logic         info_pass,
    output logic         info_key_invalid,
    output logic         info_context_invalid,
    output logic [1:0]   info_mode,
    output logic         info_write_back,
    output logic [7:0]   info_context,
    output logic [7:0]   info_key,
    output logic         info_in_ip,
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

    function automatic logic [15:0] lane_range(input logic [4:0] low, input logic [4:0] high);
        logic [15:0] mask;
        for (int lane = 0; lane < 16; lane++) begin
            mask[lane] = (5'(lane) >= low) && (5'(lane) < high);
        end
        return mask;
    endfunction

    function automatic logic [127:0] expand(input logic [15:0] lanes);
        logic [127:0] mask;
        for (int lane = 0; lane < 16; lane++) begin
            mask[8 * lane +: 8] = {8{lanes[lane]}};
        end
        return mask;
    endfunction

    // window being assembled: lanes [residue_start, track offset) hold data, the rest is zero
    logic [127:0] residue;
    logic [3:0]   residue_start;
    logic [4:0]   residue_end;
    logic [7:0]   residue_base;
    logic         flush;

    logic free;
    logic step;

    // all stages move on the one advance from the insert stage, empty or not
    assign free        = strip_ready;
    assign step        = track_valid && free;
    assign track_ready = free && (!track_valid || flush || !track_split);

    // data a goes to lane offset mod 16, data b starts a window, pi to its byte index
    logic [3:0]   start_lane;
    logic [3:0]   b_amount;
    logic [3:0]   pi_amount;
    logic [127:0] rotated_a;
    logic [127:0] rotated_b;
    logic [127:0] rotated_pi;

    assign start_lane = track_offset[3:0];
    assign b_amount   = 4'd0 - (track_data_a[3:0] + track_pi_count);
    assign pi_amount  = {1'b0, track_pi_first} - track_data_a[3:0];

    pie_realign_rotate u_rotate_a (
        .data_in  (track_data),
        .amount   (start_lane),
        .data_out (rotated_a)
    );

    pie_realign_rotate u_rotate_b (
        .data_in  (track_data),
        .amount   (b_amount),
        .data_out (rotated_b)
    );

    pie_realign_rotate u_rotate_pi (
        .data_in  (track_data),
        .amount   (pi_amount),
        .data_out (rotated_pi)
    );

    logic [4:0]   a_end;
    logic         full;
    logic [4:0]   wrap_end;
    logic [127:0] a_now;
    logic [127:0] a_wrap;
    logic [127:0] b_part;
    logic [127:0] residue_now;
    logic [3:0]   first_lane;
    logic [127:0] window;
    logic         pi_present;
    logic [7:0]   pi_mask;
    logic [63:0]  pi_bytes;
    logic [7:0]   next_base;

    assign a_end       = track_a_end;
    assign full        = a_end[4];
    assign wrap_end    = {1'b0, a_end[3:0]};
    assign a_now       = rotated_a & expand(lane_range({1'b0, start_lane}, full ? 5'd16 : a_end));
    assign a_wrap      = full ? (rotated_a & expand(lane_range(5'd0, wrap_end))) : 128'd0;
    assign b_part      = rotated_b & expand(lane_range(5'd0, track_data_b));
    assign residue_now = track_first ? 128'd0 : residue;
    assign first_lane  = track_first ? start_lane : residue_start;
    assign window      = residue_now | a_now;
    assign pi_present  = track_pi_count != 4'd0;
    always_comb begin
        for (int index = 0; index < 8; index++) begin
            pi_mask[index] = (4'(index) >= {1'b0, track_pi_first})
                             && (4'(index) < {1'b0, track_pi_first} + track_pi_count);
            pi_bytes[8 * index +: 8] = pi_mask[index] ? rotated_pi[8 * index +: 8] : 8'h00;
        end
    end
    assign next_base   = track_offset[11:4] + 8'd1;

    logic         emit;
    logic [127:0] out_data;
    logic [3:0]   out_start;
    logic [4:0]   out_end;
    logic [7:0]   out_base;
    logic         out_last;
    logic         out_pi;
    logic [127:0] new_residue;
    logic [3:0]   new_start;
    logic [4:0]   new_end;
    logic [7:0]   new_base;

    always_comb begin
        emit        = 1'b0;
        out_data    = window;
        out_start   = first_lane;
        out_end     = 5'd16;
        out_base    = track_offset[11:4];
        out_last    = 1'b0;
        out_pi      = 1'b0;
        new_residue = residue;
        new_start   = residue_start;
        new_end     = residue_end;
        new_base    = residue_base;
        if (flush) begin
            emit        = 1'b1;
            out_data    = residue;
            out_start   = residue_start;
            out_end     = residue_end;
            out_base    = residue_base;
            out_last    = 1'b1;
            new_residue = 128'd0;
            new_start   = 4'd0;
            new_end     = 5'd0;
        end else if (pi_present && (track_data_a != 5'd0)) begin
            emit        = 1'b1;
            out_pi      = 1'b1;
            out_last    = track_last && (track_data_b == 5'd0);
            new_residue = b_part;
            new_start   = 4'd0;
            new_end     = track_data_b;
            new_base    = next_base;
        end else if (pi_present) begin
            emit      = 1'b1;
            out_pi    = 1'b1;
            out_start = 4'd0;
            if (track_last) begin
                out_data    = b_part;
                out_end     = track_data_b;
                out_last    = 1'b1;
                new_residue = 128'd0;
                new_end     = 5'd0;
            end else begin
                out_data    = 128'd0;
                out_end     = 5'd0;
                new_residue = b_part;
                new_start   = 4'd0;
                new_end     = track_data_b;
                new_base    = track_offset[11:4];
            end
        end else if (full) begin
            emit        = 1'b1;
            out_last    = track_last && (wrap_end == 5'd0);
            new_residue = a_wrap;
            new_start   = 4'd0;
            new_end     = wrap_end;
            new_base    = next_base;
        end else if (track_last) begin
            emit        = 1'b1;
            out_end     = a_end;
            out_last    = 1'b1;
            new_residue = 128'd0;
            new_start   = 4'd0;
            new_end     = 5'd0;
        end else begin
            new_residue = window;
            new_start   = first_lane;
            new_end     = a_end;
            new_base    = track_offset[11:4];
        end
    end

    // output reference tag of a block ending here, before the key offset:
    // (tag * input size + offset in the input block) / output size
    logic [34:0] first_tag;
    logic [31:0] output_base;

    assign first_tag = track_tag - {32'd0, track_offset[11:9]};

    always_comb begin
        if (track_in_4k == track_out_4k) begin
            output_base = track_tag[31:0];
        end else if (track_out_4k) begin
            output_base = first_tag[34:3];
        end else begin
            output_base = {track_tag[28:0], track_offset[11:9]};
        end
    end

    // block starts and ends of the emitted window in both formats
    logic has_data;
    logic in_block_start;
    logic in_block_end;
    logic out_block_start;
    logic out_block_end;

    assign has_data        = out_end > {1'b0, out_start};
    assign in_block_start  = track_in_4k ? (out_base == 8'd0) : (out_base[4:0] == 5'd0);
    assign in_block_end    = track_in_4k ? (&out_base) : (&out_base[4:0]);
    assign out_block_start = track_out_4k ? (out_base == 8'd0) : (out_base[4:0] == 5'd0);
    assign out_block_end   = track_out_4k ? (&out_base) : (&out_base[4:0]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            strip_valid <= 1'b0;
        end else if (free) begin
            strip_valid <= step && emit;
        end
    end

    always_ff @(posedge clk) begin
        if (step && emit) begin
            strip_first          <= track_first && !flush;
            strip_last           <= out_last;
            strip_data           <= out_data;
            strip_start          <= out_start;
            strip_end            <= out_end;
            strip_check_start    <= !track_pass && has_data && (out_start == 4'd0) && in_block_start;
            strip_check_end      <= !track_pass && (out_end == 5'd16) && in_block_end;
            strip_generate_start <= !track_pass && has_data && (out_start == 4'd0) && out_block_start;
            strip_generate_end   <= !track_pass && (out_end == 5'd16) && out_block_end;
            strip_pi_data        <= out_pi ? pi_bytes : 64'd0;
            strip_pi_mask        <= out_pi ? pi_mask : 8'd0;
            strip_pi_done        <= out_pi && ({1'b0, track_pi_first} + track_pi_count == 4'd8);
            strip_expected_tag   <= track_tag[31:0];
            strip_output_base    <= output_base;
        end
        if (step && emit && out_last) begin
            strip_position <= track_position;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            residue       <= 128'd0;
            residue_start <= 4'd0;
            residue_end   <= 5'd0;
            residue_base  <= 8'd0;
            flush         <= 1'b0;
        end else if (step) begin
            residue       <= new_residue;
            residue_start <= new_start;
            residue_end   <= new_end;
            residue_base  <= new_base;
            flush         <= !flush && track_split;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            info_pass <= 1'b1;
        end else if (step && emit && track_first && !flush) begin
            info_pass <= track_pass;
        end
    end

    always_ff @(posedge clk) begin
        if (step && emit && track_first && !flush) begin
            info_key_invalid     <= track_key_invalid;
            info_context_invalid <= track_context_invalid;
            info_mode            <= track_mode;
            info_write_back      <= track_write_back;
            info_context         <= track_context;
            info_key             <= track_key;
            info_in_ip           <= track_in_ip;
            info_out_pi          <= track_out_pi;
            info_out_ip          <= track_out_ip;
            info_check_guard     <= track_check_guard;
            info_check_app       <= track_check_app;
            info_check_ref       <= track_check_ref;
            info_app_tag         <= track_app_tag;
            info_app_mask        <= track_app_mask;
            info_ref_offset      <= track_ref_offset;
        end
    end

    assign active = track_valid || strip_valid;

endmodule
