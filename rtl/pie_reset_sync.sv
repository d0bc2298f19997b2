module pie_reset_sync (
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

    // test mode hands reset to the pin
    assign reset_n = test_mode ? reset_pin_n : retimed;

    // early_reset_n falls with the pin and only gates ports, so no register captures it
    assign early_reset_n = test_mode ? reset_pin_n : stages[1];

endmodule
