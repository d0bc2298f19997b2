module pie_guard_crc (
    input  logic [127:0] beat,
    input  logic [15:0]  check_state,
    input  logic [15:0]  generate_state,
    input  logic [4:0]   count,
    output logic [15:0]  beat_term,
    output logic [15:0]  check_shifted,
    output logic [15:0]  generate_shifted
);

    localparam logic [15:0] POLY = 16'h8BB7;

    function automatic logic [15:0] power_mod(input int exponent);
        logic [15:0] value;
        value = 16'h0001;
        for (int step = 0; step < exponent; step++) begin
            value = {value[14:0], 1'b0} ^ (value[15] ? POLY : 16'h0000);
        end
        return value;
    endfunction

    // lane 0 is the first byte and its bit 7 the first bit
    function automatic logic [127:0] term_mask(input int bit_index);
        logic [127:0] mask;
        logic [15:0]  remainder;
        for (int lane = 0; lane < 16; lane++) begin
            for (int position = 0; position < 8; position++) begin
                remainder = power_mod(8 * (15 - lane) + position + 16);
                mask[8 * lane + position] = remainder[bit_index];
            end
        end
        return mask;
    endfunction

    function automatic logic [15:0] shift_mask(input int bytes, input int bit_index);
        logic [15:0] mask;
        logic [15:0] remainder;
        for (int position = 0; position < 16; position++) begin
            remainder = power_mod(position + 8 * bytes);
            mask[position] = remainder[bit_index];
        end
        return mask;
    endfunction

    // beat term from a zero state, beat right aligned to lane 15
    for (genvar index = 0; index < 16; index++) begin : g_term
        localparam logic [127:0] MASK = term_mask(index);
        assign beat_term[index] = ^(beat & MASK);
    end

    // state times x^(8n) for n = 0 to 16
    logic [15:0] check_options    [17];
    logic [15:0] generate_options [17];

    for (genvar bytes = 0; bytes <= 16; bytes++) begin : g_shift
        for (genvar index = 0; index < 16; index++) begin : g_bit
            localparam logic [15:0] MASK = shift_mask(bytes, index);
            assign check_options[bytes][index]    = ^(check_state & MASK);
            assign generate_options[bytes][index] = ^(generate_state & MASK);
        end
    end

    always_comb begin
        check_shifted    = check_state;
        generate_shifted = generate_state;
        for (int bytes = 1; bytes <= 16; bytes++) begin
            if (count == 5'(bytes)) begin
                check_shifted    = check_options[bytes];
                generate_shifted = generate_options[bytes];
            end
        end
    end

endmodule
