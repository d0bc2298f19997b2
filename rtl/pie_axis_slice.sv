module pie_axis_slice #(
    parameter int               WIDTH = 209,
    parameter logic [WIDTH-1:0] RESET_MASK = '0,
    parameter int               LINGER = 0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             ready_rst_n,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             in_seen,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;
    logic             accept;
    logic             advance;
    logic             spare_next;
    logic             wanted;
    logic             load_out;
    logic             load_spare;

    assign accept = in_valid & in_ready;
    assign advance = out_ready | ~out_valid;
    assign spare_next = rst_n & ~advance & (spare_valid | accept);

    // occupancy
    always_ff @(posedge clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else if (advance)
            out_valid <= spare_valid | accept;
    end

    always_ff @(posedge clk) begin
        spare_valid <= spare_next;
    end

    // in_ready is a register of its own, so that a port's tready comes straight from a flop
    always_ff @(posedge clk) begin
        if (!ready_rst_n)
            in_ready <= 1'b0;
        else
            in_ready <= ~spare_next & wanted;
    end

    // With LINGER above zero, ready rises in the cycle after valid and stays up for LINGER
    // cycles after the last valid. The registers then load on ready alone, so that no enable
    // waits for the input's valid, and they stay still while the input is idle.
    if (LINGER > 0) begin : g_linger
        logic [$clog2(LINGER + 1)-1:0] linger;

        always_ff @(posedge clk) begin
            if (!rst_n)
                linger <= '0;
            else if (in_valid)
                linger <= LINGER;
            else if (linger != 0)
                linger <= linger - 1'b1;
        end

        assign wanted = in_valid | (linger != 0);
        assign in_seen = linger != 0;
        assign load_out = advance & (spare_valid | in_ready);
        assign load_spare = in_ready & ~advance;
    end else begin : g_plain
        assign wanted = 1'b1;
        assign in_seen = 1'b0;
        assign load_out = advance & (spare_valid | accept);
        assign load_spare = accept & ~advance;
    end

    // data, with the control bits of RESET_MASK cleared by reset so that they are never unknown
    always_ff @(posedge clk) begin
        if (!rst_n)
            out_data <= out_data & ~RESET_MASK;
        else if (load_out)
            out_data <= spare_valid ? spare_data : in_data;
    end

    always_ff @(posedge clk) begin
        if (load_spare)
            spare_data <= in_data;
    end

endmodule
