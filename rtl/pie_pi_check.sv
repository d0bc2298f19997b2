module pie_pi_check (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         guard_valid,
    output logic         guard_ready,
    input  logic         guard_first,
    input  logic         guard_last,
    input  logic [127:0] guard_data,
    input  logic [3:0]   guard_start,
    input  logic [4:0]   guard_count,
    input  logic         guard_generate_end,
    input  logic [63:0]  guard_pi_data,
    input  logic [7:0]   guard_pi_mask,
    input  logic         guard_pi_done,
    input  logic [31:0]  guard_expected_tag,
    input  logic [31:0]  guard_output_tag,
    input  logic [50:0]  guard_position,

    input  logic         guard_pass,
    input  logic         guard_key_invalid,
    input  logic         guard_context_invalid,
    input  logic [1:0]   guard_mode,
    input  logic         guard_write_back,
    input  logic [7:0]   guard_context,
    input  logic [7:0]   guard_key,
    input  logic         guard_in_ip,
    input  logic         guard_out_pi,
    input  logic         guard_out_ip,
    input  logic         guard_check_guard,
    input  logic         guard_check_app,
    input  logic         guard_check_ref,
    input  logic [15:0]  guard_app_tag,
    input  logic [15:0]  guard_app_mask,

    input  logic [15:0]  check_result,
    input  logic [15:0]  check_state,
    input  logic [15:0]  generate_state,
    input  logic [18:0]  context_split,

    output logic         check_valid,
    input  logic         check_ready,
    output logic         check_last,
    output logic [127:0] check_data,
    output logic [3:0]   check_start,
    output logic [4:0]   check_count,
    output logic         check_generate_end,
    output logic [63:0]  check_pi,
    output logic [2:0]   check_errors,

    output logic         info_pass,
    output logic         info_key_invalid,
    output logic         info_context_invalid,
    output logic [7:0]   info_context,
    output logic [7:0]   info_key,
    output logic         info_out_pi,

    output logic         write_request,
    output logic [7:0]   write_context,
    output logic [127:0] write_word,
    output logic         retire,
    output logic         context_release,

    output logic         active
);

    localparam logic [1:0] MODE_LOAD = 2'd1;
    localparam logic [1:0] MODE_ZERO = 2'd2;

    logic free;
    logic move_in;

    assign free        = check_ready;
    assign move_in     = guard_valid && free;
    assign guard_ready = free;

    // tag compares on entry
    logic app_mismatch;
    logic ref_mismatch;

    always_comb begin
        app_mismatch = 1'b0;
        ref_mismatch = 1'b0;
        if (guard_pi_mask[2] && (((guard_pi_data[23:16] ^ guard_app_tag[15:8]) & guard_app_mask[15:8]) != 8'd0)) begin
            app_mismatch = 1'b1;
        end
        if (guard_pi_mask[3] && (((guard_pi_data[31:24] ^ guard_app_tag[7:0]) & guard_app_mask[7:0]) != 8'd0)) begin
            app_mismatch = 1'b1;
        end
        for (int index = 4; index < 8; index++) begin
            if (guard_pi_mask[index] && (guard_pi_data[8 * index +: 8] != guard_expected_tag[8 * (7 - index) +: 8])) begin
                ref_mismatch = 1'b1;
            end
        end
    end

    // stage register, with the guard results after this beat
    logic        check_first;
    logic [15:0] check_final;
    logic [15:0] check_accumulator;
    logic [15:0] generate_accumulator;
    logic [1:0]  check_guard_present;
    logic [15:0] check_guard_bytes;
    logic [1:0]  check_app_present;
    logic [15:0] check_app_bytes;
    logic        check_app_mismatch;
    logic        check_ref_mismatch;
    logic        check_pi_done;
    logic [31:0] check_output_tag;
    logic [50:0] check_position;
    logic [1:0]  info_mode;
    logic        info_write_back;
    logic        info_check_guard;
    logic        info_check_app;
    logic        info_check_ref;
    logic [15:0] info_app_tag;
    logic        info_in_ip;
    logic        info_out_ip;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else if (free) begin
            check_valid <= guard_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (move_in) begin
            check_first         <= guard_first;
            check_last          <= guard_last;
            check_data          <= guard_data;
            check_start         <= guard_start;
            check_count         <= guard_count;
            check_generate_end  <= guard_generate_end;
            check_guard_present <= guard_pi_mask[1:0];
            check_guard_bytes   <= guard_pi_data[15:0];
            check_app_present   <= guard_pi_mask[3:2];
            check_app_bytes     <= guard_pi_data[31:16];
            check_app_mismatch  <= app_mismatch;
            check_ref_mismatch  <= ref_mismatch;
            check_pi_done       <= guard_pi_done;
            check_output_tag    <= guard_output_tag;
            check_final         <= check_result;
            check_accumulator   <= check_state;
            generate_accumulator <= generate_state;
        end
        if (move_in && guard_last) begin
            check_position <= guard_position;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            info_pass <= 1'b1;
        end else if (move_in && guard_first) begin
            info_pass <= guard_pass;
        end
    end

    always_ff @(posedge clk) begin
        if (move_in && guard_first) begin
            info_key_invalid     <= guard_key_invalid;
            info_context_invalid <= guard_context_invalid;
            info_mode            <= guard_mode;
            info_write_back      <= guard_write_back;
            info_context         <= guard_context;
            info_key             <= guard_key;
            info_in_ip           <= guard_in_ip;
            info_out_pi          <= guard_out_pi;
            info_out_ip          <= guard_out_ip;
            info_check_guard     <= guard_check_guard;
            info_check_app       <= guard_check_app;
            info_check_ref       <= guard_check_ref;
            info_app_tag         <= guard_app_tag;
        end
    end

    // split pi state: application tag bytes, guard, application and reference mismatch
    logic [15:0] split_app;
    logic        split_guard_mismatch;
    logic        split_app_mismatch;
    logic        split_ref_mismatch;
    logic [18:0] base_split;
    logic        guard_mismatch;
    logic        app_mismatch_total;
    logic        ref_mismatch_total;
    logic [15:0] app_received;
    logic        escape;
    logic [18:0] next_split;

    always_comb begin
        base_split = {split_ref_mismatch, split_app_mismatch, split_guard_mismatch, split_app};
        if (check_first && (info_mode == MODE_LOAD)) begin
            base_split = context_split;
        end else if (check_first && (info_mode == MODE_ZERO)) begin
            base_split = 19'd0;
        end
    end

    // guard values in the formats of the packet held here
    logic [15:0] check_value;
    logic [15:0] generate_value;

    assign check_value    = info_in_ip ? ~check_final : check_final;
    assign generate_value = info_out_ip ? ~generate_accumulator : generate_accumulator;

    // pi field checks
    assign guard_mismatch = base_split[16]
                            || (check_guard_present[0] && (check_guard_bytes[7:0] != check_value[15:8]))
                            || (check_guard_present[1] && (check_guard_bytes[15:8] != check_value[7:0]));
    assign app_mismatch_total = base_split[17] || check_app_mismatch;
    assign ref_mismatch_total = base_split[18] || check_ref_mismatch;
    assign app_received[15:8] = check_app_present[0] ? check_app_bytes[7:0] : base_split[15:8];
    assign app_received[7:0]  = check_app_present[1] ? check_app_bytes[15:8] : base_split[7:0];
    assign escape             = app_received == 16'hFFFF;

    always_comb begin
        check_errors = 3'd0;
        next_split   = {ref_mismatch_total, app_mismatch_total, guard_mismatch, app_received};
        if (check_pi_done) begin
            next_split = 19'd0;
            if (!escape && !info_pass) begin
                check_errors[0] = info_check_guard && guard_mismatch;
                check_errors[1] = info_check_app && app_mismatch_total;
                check_errors[2] = info_check_ref && ref_mismatch_total;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            split_app            <= 16'd0;
            split_guard_mismatch <= 1'b0;
            split_app_mismatch   <= 1'b0;
            split_ref_mismatch   <= 1'b0;
        end else if (check_valid && check_ready && !info_pass) begin
            split_app            <= next_split[15:0];
            split_guard_mismatch <= next_split[16];
            split_app_mismatch   <= next_split[17];
            split_ref_mismatch   <= next_split[18];
        end
    end

    // output pi: guard, application tag, reference tag, most significant byte first
    assign check_pi = {check_output_tag[7:0], check_output_tag[15:8], check_output_tag[23:16],
                       check_output_tag[31:24], info_app_tag[7:0], info_app_tag[15:8],
                       generate_value[7:0], generate_value[15:8]};

    // write-back once, in the first cycle of the last beat
    logic retired;

    assign retire          = check_valid && check_last && !retired;
    assign write_request   = retire && info_write_back && !info_pass;
    assign write_context   = info_context;
    assign write_word      = {26'd0, next_split, check_position[50:16], generate_accumulator, check_accumulator,
                              check_position[15:0]};
    assign context_release = check_valid && check_ready && check_first && (info_mode == MODE_LOAD)
                             && !info_pass;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            retired <= 1'b0;
        end else if (check_valid && check_ready) begin
            retired <= 1'b0;
        end else if (retire) begin
            retired <= 1'b1;
        end
    end

    assign active = guard_valid || check_valid;

endmodule
