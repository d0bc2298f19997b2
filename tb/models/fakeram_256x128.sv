module fakeram_256x128 (
    output logic [127:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [127:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [127:0] mem [0:255];
    string path;

    initial begin
        path = $sformatf("%m");
        pie_sram_stats_pkg::enable_cycles[path] = 0;
        pie_sram_stats_pkg::write_cycles[path] = 0;
    end

    // write replaces the word, read returns the old word
    always @(posedge clk) begin
        if (ce_in) begin
            pie_sram_stats_pkg::enable_cycles[path] += 1;
            if (we_in) begin
                pie_sram_stats_pkg::write_cycles[path] += 1;
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end
    end

    always @(pie_sram_stats_pkg::count_request) begin
        automatic int unsigned count = 0;
        for (int word = 0; word < 256; word++)
            if (mem[word] !== '0)
                count++;
        pie_sram_stats_pkg::nonzero_words[path] = count;
    end

endmodule
