module pie_root_gate (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    input  logic pipe_busy,
    input  logic pipe_out_valid,
    input  logic port_seen,
    input  logic slice_valid,
    input  logic transfer,
    input  logic desc_request,
    input  logic desc_response,
    input  logic bist_active,
    input  logic reset_hold,
    input  logic override,
    output logic gated_clk,
    output logic was_open,
    output logic idle
);

    logic [2:0] recent_transfer;
    logic       desc_outstanding;
    logic       enable;

    // activity that needs the pipe's clock, also the idle test for a bist start
    assign idle = ~(pipe_busy
                  | pipe_out_valid
                  | port_seen
                  | slice_valid
                  | (|recent_transfer)
                  | desc_request
                  | desc_outstanding);

    assign enable = ~idle | bist_active | reset_hold | override;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            recent_transfer <= 3'b000;
            desc_outstanding <= 1'b0;
            was_open <= 1'b1;
        end else begin
            recent_transfer <= {recent_transfer[1:0], transfer};
            was_open <= enable;
            if (desc_request)
                desc_outstanding <= 1'b1;
            else if (desc_response)
                desc_outstanding <= 1'b0;
        end
    end

    pie_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

endmodule
