module mutant_proof_reset (
    input  logic clk,
    input  logic request_n,
    output logic rst_n
);

    // reset in the first four cycles, and every later request held for at least four
    logic [2:0] age = 3'd0;
    logic [1:0] remaining;

    always_ff @(posedge clk) begin
        if (age != 3'd4) begin
            age <= age + 3'd1;
        end
        if (!request_n) begin
            remaining <= 2'd3;
        end else if (remaining != 2'd0) begin
            remaining <= remaining - 2'd1;
        end
    end

    assign rst_n = request_n && (remaining == 2'd0) && (age == 3'd4);

endmodule
