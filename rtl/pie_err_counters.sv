module pie_err_counters (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] event_pulse,
    input  logic        clear,
    input  logic [4:0]  index,
    output logic [31:0] value
);

    logic [31:0]       event_seen;
    logic [31:0][31:0] count;

    always_ff @(posedge clk) begin
        if (!rst_n)
            event_seen <= '0;
        else
            event_seen <= event_pulse;
    end

    // a clear wins over an event of the same cycle
    for (genvar n = 0; n < 32; n++) begin : g_count
        always_ff @(posedge clk) begin
            if (!rst_n)
                count[n] <= '0;
            else if (clear && index == 5'(n))
                count[n] <= '0;
            else if (event_seen[n] && count[n] != '1)
                count[n] <= count[n] + 32'd1;
        end
    end

    assign value = count[index];

endmodule
