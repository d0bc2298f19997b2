module pie_desc_fanout (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              read,
    input  logic [1:0]        read_pipe,
    input  logic [127:0]      read_data,
    output logic [3:0]        response_valid,
    output logic [3:0][127:0] response_data
);

    logic         returning;
    logic [1:0]   returning_pipe;
    logic         entry_valid;
    logic [1:0]   entry_pipe;
    logic [127:0] entry;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            returning <= 1'b0;
            entry_valid <= 1'b0;
            response_valid <= 4'b0000;
        end else begin
            returning <= read;
            entry_valid <= returning;
            for (int p = 0; p < 4; p++)
                response_valid[p] <= entry_valid & entry_pipe == 2'(p);
        end
    end

    always_ff @(posedge clk) begin
        if (read)
            returning_pipe <= read_pipe;
    end

    // sram output register
    always_ff @(posedge clk) begin
        if (returning) begin
            entry <= read_data;
            entry_pipe <= returning_pipe;
        end
    end

    // one register beside each partition
    for (genvar p = 0; p < 4; p++) begin : g_pipe
        always_ff @(posedge clk) begin
            if (entry_valid && entry_pipe == 2'(p))
                response_data[p] <= entry;
        end
    end

endmodule
