module mutant_proof_reset (
    input  logic clk,
    input  logic request_n,
    output logic rst_n
);

    // The reset is asserted in the first four cycles, and every later request is held for at
    // least four. Outputs are compared from the fifth edge after the first reset can end, when
    // the logic of every level has taken its reset values.
    logic [3:0] age = 4'd0;
    (* keep *) logic compared = 1'b0;
    logic [1:0] remaining;

    always_ff @(posedge clk) begin
        if (!compared) begin
            age <= age + 4'd1;
        end
        if (age == 4'd8) begin
            compared <= 1'b1;
        end
        if (!request_n) begin
            remaining <= 2'd3;
        end else if (remaining != 2'd0) begin
            remaining <= remaining - 2'd1;
        end
    end

    assign rst_n = request_n && (remaining == 2'd0) && (age >= 4'd4);

endmodule

module mutant_proof_assumption (
    input  logic clk,
    input  logic holds
);

    // set from the cycle after the stated condition on the inputs first fails, since a
    // counterexample that breaks it shows nothing
    (* keep *) logic broken = 1'b0;

    always_ff @(posedge clk) begin
        if (!holds) begin
            broken <= 1'b1;
        end
    end

endmodule
