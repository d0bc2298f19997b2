module pie_reset_sync #(
    parameter bit REGISTERED_EARLY = 1'b0
) (
    input  logic clk,
    input  logic reset_pin_n,
    input  logic test_mode,
    output logic reset_n,
    output logic early_reset_n
);

    logic [1:0] stages;
    logic       retimed;

    // the only flops with an asynchronous reset, kept off the scan chains
    always_ff @(posedge clk or negedge reset_pin_n) begin
        if (!reset_pin_n)
            stages <= 2'b00;
        else
            stages <= {stages[0], 1'b1};
    end

    always_ff @(posedge clk) begin
        retimed <= stages[1];
    end

    // The pin's term of the test bypass stays a gate of its own. Merged with the rest of the
    // multiplexer it formed a consensus term through which timing found the pin reaching every
    // register in functional mode, although test_mode is held low there.
    (* keep *) logic pin_in_test;

    assign pin_in_test = test_mode & reset_pin_n;

    // A registered early reset leads the logic's reset by one cycle, so that port ready
    // registers clocked by it are low in every cycle in which the logic is in reset.
    // The other form falls with the pin and only gates ports, so no register captures it.
    if (REGISTERED_EARLY) begin : g_registered
        logic settled;

        always_ff @(posedge clk) begin
            settled <= retimed;
        end

        assign reset_n = pin_in_test | (~test_mode & settled);
        assign early_reset_n = pin_in_test | (~test_mode & retimed);
    end else begin : g_pin
        assign reset_n = pin_in_test | (~test_mode & retimed);
        assign early_reset_n = pin_in_test | (~test_mode & stages[1]);
    end

endmodule
