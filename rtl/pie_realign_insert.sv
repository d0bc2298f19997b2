module pie_realign_insert (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         check_valid,
    output logic         check_ready,
    input  logic         check_last,
    input  logic [127:0] check_data,
    input  logic [3:0]   check_start,
    input  logic [4:0]   check_count,
    input  logic         check_generate_end,
    input  logic [63:0]  check_pi,
    input  logic [2:0]   check_errors,

    input  logic         check_pass,
    input  logic         check_key_invalid,
    input  logic         check_context_invalid,
    input  logic [7:0]   check_context,
    input  logic [7:0]   check_key,
    input  logic         check_out_pi,

    input  logic         next_valid,
    input  logic         next_first,
    input  logic         next_has_data,
    input  logic [4:0]   next_count,

    output logic         insert_valid,
    input  logic         insert_ready,
    output logic [127:0] insert_data,
    output logic [15:0]  insert_keep,
    output logic         insert_last,
    output logic [31:0]  insert_user,

    output logic [3:0]   err_event,

    output logic         active
);

    localparam logic [1:0] PHASE_DATA  = 2'd0;
    localparam logic [1:0] PHASE_PI    = 2'd1;
    localparam logic [1:0] PHASE_FLUSH = 2'd2;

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

    // output beat being filled: lanes [0, fill) hold bytes, the rest is zero
    logic [127:0] residue;
    logic [4:0]   fill;
    logic [1:0]   phase;
    logic [2:0]   errors_seen;

    logic free;
    logic step;

    assign free = !insert_valid || insert_ready;
    assign step = check_valid && free;

    // incoming bytes placed behind the residue
    logic [127:0] rotated_data;
    logic [127:0] rotated_pi;
    logic [127:0] incoming;
    logic [4:0]   added;
    logic [5:0]   total;
    logic         overflow;
    logic [4:0]   spill;
    logic [127:0] below_fill;
    logic         data_overflow;
    logic         pi_overflow;
    logic [127:0] low_part;
    logic [127:0] high_part;
    logic [127:0] merged;
    logic         pi_pending;
    logic         more_data;

    pie_realign_rotate u_rotate_data (
        .data_in  (check_data),
        .amount   (fill[3:0] - check_start),
        .data_out (rotated_data)
    );

    pie_realign_rotate u_rotate_pi (
        .data_in  ({64'd0, check_pi}),
        .amount   (fill[3:0]),
        .data_out (rotated_pi)
    );

    assign incoming   = (phase == PHASE_PI) ? rotated_pi : ((phase == PHASE_DATA) ? rotated_data : 128'd0);
    assign added      = (phase == PHASE_PI) ? 5'd8 : ((phase == PHASE_DATA) ? check_count : 5'd0);
    assign total      = {1'b0, fill} + {1'b0, added};
    assign overflow   = (phase == PHASE_PI) ? pi_overflow : ((phase == PHASE_DATA) && data_overflow);
    assign spill      = 5'(total - 6'd16);
    // incoming bytes sit in lanes [fill, fill + added) mod 16, so the wrapped part is below fill
    assign below_fill = expand(lane_range(5'd0, fill));
    assign low_part   = residue | (incoming & ~below_fill);
    assign high_part  = incoming & below_fill;
    assign merged     = residue | incoming;
    assign pi_pending = check_generate_end && check_out_pi && !check_pass;

    // a full beat is held back until more bytes of its packet are known to follow
    assign more_data = next_valid && !next_first && next_has_data;

    logic         emit;
    logic [127:0] emit_data;
    logic [15:0]  emit_keep;
    logic         emit_last;
    logic         consume;
    logic [1:0]   next_phase;
    logic [127:0] next_residue;
    logic [4:0]   next_fill;

    always_comb begin
        emit         = 1'b0;
        emit_data    = merged;
        emit_keep    = 16'hFFFF;
        emit_last    = 1'b0;
        consume      = 1'b0;
        next_phase   = PHASE_DATA;
        next_residue = residue;
        next_fill    = fill;
        if (phase == PHASE_FLUSH) begin
            emit         = 1'b1;
            emit_data    = residue;
            emit_keep    = lane_range(5'd0, fill);
            emit_last    = 1'b1;
            consume      = 1'b1;
            next_residue = 128'd0;
            next_fill    = 5'd0;
        end else if (overflow) begin
            emit         = 1'b1;
            emit_data    = low_part;
            next_residue = high_part;
            next_fill    = spill;
            if ((phase == PHASE_DATA) && pi_pending) begin
                next_phase = PHASE_PI;
            end else if (check_last) begin
                next_phase = PHASE_FLUSH;
            end else begin
                consume = 1'b1;
            end
        end else if ((phase == PHASE_DATA) && pi_pending) begin
            next_phase = PHASE_PI;
            if (total == 6'd16) begin
                emit         = 1'b1;
                next_residue = 128'd0;
                next_fill    = 5'd0;
            end else begin
                next_residue = merged;
                next_fill    = total[4:0];
            end
        end else if (check_last) begin
            emit         = 1'b1;
            emit_keep    = lane_range(5'd0, total[4:0]);
            emit_last    = 1'b1;
            consume      = 1'b1;
            next_residue = 128'd0;
            next_fill    = 5'd0;
        end else begin
            consume = 1'b1;
            if ((total == 6'd16) && more_data) begin
                emit         = 1'b1;
                next_residue = 128'd0;
                next_fill    = 5'd0;
            end else begin
                next_residue = merged;
                next_fill    = total[4:0];
            end
        end
    end

    // the one advance for every earlier stage
    assign check_ready = free && (!check_valid || consume);

    // the data overflow of the beat held next cycle is kept in a register, off the advance path
    logic [4:0] fill_after;
    logic [4:0] count_after;

    assign fill_after  = step ? next_fill : fill;
    assign count_after = check_ready ? next_count : check_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            data_overflow <= 1'b0;
            pi_overflow   <= 1'b0;
        end else begin
            data_overflow <= ({1'b0, fill_after} + {1'b0, count_after}) > 6'd16;
            pi_overflow   <= fill_after > 5'd8;
        end
    end

    logic [2:0] errors_total;

    assign errors_total = errors_seen | check_errors;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            residue     <= 128'd0;
            fill        <= 5'd0;
            phase       <= PHASE_DATA;
            errors_seen <= 3'd0;
        end else if (step) begin
            residue <= next_residue;
            fill    <= next_fill;
            phase   <= next_phase;
            if (emit && emit_last) begin
                errors_seen <= 3'd0;
            end else if (consume) begin
                errors_seen <= errors_total;
            end
        end
    end

    // output stage register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            insert_valid <= 1'b0;
            err_event    <= 4'd0;
        end else begin
            if (free) begin
                insert_valid <= step && emit;
            end
            err_event <= (step && emit && emit_last) ? {check_pass, errors_total} : 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (step && emit) begin
            insert_data <= emit_data;
            insert_keep <= emit_keep;
            insert_last <= emit_last;
            insert_user <= emit_last ? {11'd0, check_context_invalid, check_key_invalid, errors_total,
                                        check_key, check_context} : 32'd0;
        end
    end

    assign active = check_valid || next_valid || insert_valid || (err_event != 4'd0);

endmodule
