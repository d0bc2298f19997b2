module pie_guard (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         strip_valid,
    output logic         strip_ready,
    input  logic         strip_first,
    input  logic         strip_last,
    input  logic [127:0] strip_data,
    input  logic [3:0]   strip_start,
    input  logic [4:0]   strip_end,
    input  logic         strip_check_start,
    input  logic         strip_check_end,
    input  logic         strip_generate_start,
    input  logic         strip_generate_end,
    input  logic [63:0]  strip_pi_data,
    input  logic [7:0]   strip_pi_mask,
    input  logic         strip_pi_done,
    input  logic [31:0]  strip_expected_tag,
    input  logic [31:0]  strip_output_base,
    input  logic [50:0]  strip_position,

    input  logic         strip_pass,
    input  logic         strip_key_invalid,
    input  logic         strip_context_invalid,
    input  logic [1:0]   strip_mode,
    input  logic         strip_write_back,
    input  logic [7:0]   strip_context,
    input  logic [7:0]   strip_key,
    input  logic         strip_in_ip,
    input  logic         strip_out_pi,
    input  logic         strip_out_ip,
    input  logic         strip_check_guard,
    input  logic         strip_check_app,
    input  logic         strip_check_ref,
    input  logic [15:0]  strip_app_tag,
    input  logic [15:0]  strip_app_mask,
    input  logic [31:0]  strip_ref_offset,

    input  logic [31:0]  context_guards,

    output logic         guard_valid,
    input  logic         guard_ready,
    output logic         guard_first,
    output logic         guard_last,
    output logic [127:0] guard_data,
    output logic [3:0]   guard_start,
    output logic [4:0]   guard_count,
    output logic         guard_has_data,
    output logic         guard_generate_end,
    output logic [63:0]  guard_pi_data,
    output logic [7:0]   guard_pi_mask,
    output logic         guard_pi_done,
    output logic [31:0]  guard_expected_tag,
    output logic [31:0]  guard_output_tag,
    output logic [50:0]  guard_position,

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

    output logic [15:0]  check_result,
    output logic [15:0]  check_state,
    output logic [15:0]  generate_state,

    output logic         active
);

    localparam logic [1:0] MODE_CONTINUE = 2'd0;
    localparam logic [1:0] MODE_LOAD     = 2'd1;

    function automatic logic [15:0] add_around(input logic [15:0] left, input logic [15:0] right);
        logic [16:0] sum;
        logic [15:0] sum_plus;
        sum      = {1'b0, left} + {1'b0, right};
        sum_plus = left + right + 16'd1;
        return sum[16] ? sum_plus : sum[15:0];
    endfunction

    // three to two compression modulo 2^16 - 1, the carry wraps into bit 0
    function automatic logic [31:0] compress(input logic [15:0] first, input logic [15:0] second,
                                             input logic [15:0] third);
        logic [15:0] sum;
        logic [15:0] carry;
        sum   = first ^ second ^ third;
        carry = (first & second) | (first & third) | (second & third);
        return {sum, carry[14:0], carry[15]};
    endfunction

    logic move_in;
    logic move_out;
    logic free;

    assign free        = guard_ready;
    assign move_in     = strip_valid && free;
    assign move_out    = guard_valid && guard_ready;
    assign strip_ready = free;

    // data terms, one stage ahead of the loops
    logic [4:0]   byte_count;
    logic [127:0] aligned;
    logic [15:0]  crc_term;
    logic [15:0]  loop_check_shifted;
    logic [15:0]  loop_generate_shifted;
    logic [15:0]  base_check;
    logic [15:0]  base_generate;
    logic [15:0]  words [8];
    logic [31:0]  level_one_a;
    logic [31:0]  level_one_b;
    logic [31:0]  level_two_a;
    logic [31:0]  level_two_b;
    logic [31:0]  level_three;
    logic [31:0]  level_four;
    logic [15:0]  beat_sum;

    assign byte_count = (strip_end > {1'b0, strip_start}) ? strip_end - {1'b0, strip_start} : 5'd0;

    // the last byte goes to lane 15 so that the term needs no length correction
    pie_realign_rotate u_align (
        .data_in  (strip_data),
        .amount   (4'd0 - strip_end[3:0]),
        .data_out (aligned)
    );

    logic [15:0] crc_beat_term;

    pie_guard_crc u_crc (
        .beat             (aligned),
        .check_state      (base_check),
        .generate_state   (base_generate),
        .count            (guard_count),
        .beat_term        (crc_beat_term),
        .check_shifted    (loop_check_shifted),
        .generate_shifted (loop_generate_shifted)
    );

    always_comb begin
        for (int index = 0; index < 8; index++) begin
            words[index] = {strip_data[16 * index +: 8], strip_data[16 * index + 8 +: 8]};
        end
        level_one_a = compress(words[0], words[1], words[2]);
        level_one_b = compress(words[3], words[4], words[5]);
        level_two_a = compress(level_one_a[31:16], level_one_a[15:0], level_one_b[31:16]);
        level_two_b = compress(level_one_b[15:0], words[6], words[7]);
        level_three = compress(level_two_a[31:16], level_two_a[15:0], level_two_b[31:16]);
        level_four  = compress(level_three[31:16], level_three[15:0], level_two_b[15:0]);
        beat_sum    = add_around(level_four[31:16], level_four[15:0]);
    end

    // stage register
    logic        guard_check_start;
    logic        guard_check_end;
    logic        guard_generate_start;
    logic [15:0] guard_crc_term;
    logic [15:0] guard_sum;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            guard_valid <= 1'b0;
        end else if (free) begin
            guard_valid <= strip_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (move_in) begin
            guard_first          <= strip_first;
            guard_last           <= strip_last;
            guard_data           <= strip_data;
            guard_start          <= strip_start;
            guard_count          <= byte_count;
            guard_has_data       <= byte_count != 5'd0;
            guard_check_start    <= strip_check_start;
            guard_check_end      <= strip_check_end;
            guard_generate_start <= strip_generate_start;
            guard_generate_end   <= strip_generate_end;
            guard_pi_data        <= strip_pi_data;
            guard_pi_mask        <= strip_pi_mask;
            guard_pi_done        <= strip_pi_done;
            guard_expected_tag   <= strip_expected_tag;
            guard_output_tag     <= strip_output_base + strip_ref_offset;
            guard_crc_term       <= crc_beat_term;
            guard_sum            <= beat_sum;
        end
        if (move_in && strip_last) begin
            guard_position <= strip_position;
        end
    end

    assign crc_term = guard_crc_term;

    // accumulators hold the state after the last beat that left, or the start state of the packet
    // whose first beat waits here. The start state is loaded as that beat enters, which keeps the
    // select out of the loop, so the results after each beat travel on with the beat.
    logic [15:0] check_accumulator;
    logic [15:0] check_final;
    logic [15:0] generate_accumulator;
    logic        preload;
    logic [15:0] start_check;
    logic [15:0] start_generate;
    logic [15:0] check_next;
    logic [15:0] generate_next;

    assign preload        = move_in && strip_first && !strip_pass && (strip_mode != MODE_CONTINUE);
    assign start_check    = (strip_mode == MODE_LOAD) ? context_guards[15:0] : 16'd0;
    assign start_generate = (strip_mode == MODE_LOAD) ? context_guards[31:16] : 16'd0;
    assign base_check     = check_accumulator;
    assign base_generate  = generate_accumulator;

    always_comb begin
        if (info_in_ip) begin
            check_next = guard_check_start ? guard_sum : add_around(check_accumulator, guard_sum);
        end else begin
            check_next = guard_check_start ? crc_term : (loop_check_shifted ^ crc_term);
        end
        if (info_out_ip) begin
            generate_next = guard_generate_start ? guard_sum : add_around(generate_accumulator, guard_sum);
        end else begin
            generate_next = guard_generate_start ? crc_term : (loop_generate_shifted ^ crc_term);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_accumulator    <= 16'd0;
            check_final          <= 16'd0;
            generate_accumulator <= 16'd0;
        end else if (preload) begin
            check_accumulator    <= start_check;
            check_final          <= start_check;
            generate_accumulator <= start_generate;
        end else if (move_out && !info_pass) begin
            check_accumulator    <= check_next;
            generate_accumulator <= generate_next;
            if (guard_check_end) begin
                check_final <= check_next;
            end
        end
    end

    assign check_result   = guard_check_end ? check_next : check_final;
    assign check_state    = check_next;
    assign generate_state = generate_next;

    // settings of the packet in the stage register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            info_pass <= 1'b1;
        end else if (move_in && strip_first) begin
            info_pass <= strip_pass;
        end
    end

    always_ff @(posedge clk) begin
        if (move_in && strip_first) begin
            info_key_invalid     <= strip_key_invalid;
            info_context_invalid <= strip_context_invalid;
            info_mode            <= strip_mode;
            info_write_back      <= strip_write_back;
            info_context         <= strip_context;
            info_key             <= strip_key;
            info_in_ip           <= strip_in_ip;
            info_out_pi          <= strip_out_pi;
            info_out_ip          <= strip_out_ip;
            info_check_guard     <= strip_check_guard;
            info_check_app       <= strip_check_app;
            info_check_ref       <= strip_check_ref;
            info_app_tag         <= strip_app_tag;
            info_app_mask        <= strip_app_mask;
        end
    end

    assign active = strip_valid || guard_valid;

endmodule
