module pie_axis_slice #(
    parameter int               WIDTH = 209,
    parameter logic [WIDTH-1:0] RESET_MASK = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;
    logic             accept;
    logic             advance;

    assign accept = in_valid & in_ready;
    assign advance = out_ready | ~out_valid;

    // occupancy
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            spare_valid <= 1'b0;
            in_ready <= 1'b0;
        end else if (advance) begin
            out_valid <= spare_valid | accept;
            spare_valid <= 1'b0;
            in_ready <= 1'b1;
        end else if (accept) begin
            spare_valid <= 1'b1;
            in_ready <= 1'b0;
        end
    end

    // data, with the control bits of RESET_MASK cleared by reset so that they are never unknown
    always_ff @(posedge clk) begin
        if (!rst_n)
            out_data <= out_data & ~RESET_MASK;
        else if (advance && spare_valid)
            out_data <= spare_data;
        else if (advance && accept)
            out_data <= in_data;
    end

    always_ff @(posedge clk) begin
        if (accept && !advance)
            spare_data <= in_data;
    end

endmodule
