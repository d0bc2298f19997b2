module pie_context (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         bist_start,
    output logic         bist_busy,
    output logic         bist_done,
    output logic [1:0]   bist_fail,
    output logic         bist_running,

    input  logic [7:0]   lookup_context,
    output logic         lookup_valid,
    input  logic         valid_update,
    input  logic [7:0]   valid_context,
    input  logic         valid_value,

    input  logic         read_request,
    input  logic [7:0]   read_context,
    output logic         read_grant,
    input  logic         write_request,
    input  logic [7:0]   write_context,
    input  logic [127:0] write_word,
    output logic [101:0] context_word,

    output logic         active
);

    // context valid bits
    logic [255:0] context_valid;

    always_ff @(posedge clk) begin
        if (!rst_n || bist_start) begin
            context_valid <= 256'd0;
        end else if (valid_update) begin
            context_valid[valid_context] <= valid_value;
        end
    end

    assign lookup_valid = context_valid[lookup_context];

    // march test of each macro
    logic        march_busy  [2];
    logic        march_done  [2];
    logic        march_fail  [2];
    logic        march_enable[2];
    logic        march_write [2];
    logic [7:0]  march_address [2];
    logic [63:0] march_data  [2];
    logic [63:0] read_data   [2];

    for (genvar index = 0; index < 2; index++) begin : g_march
        pie_march #(
            .WIDTH (64)
        ) u_march (
            .clk            (clk),
            .rst_n          (rst_n),
            .start          (bist_start),
            .busy           (march_busy[index]),
            .done           (march_done[index]),
            .fail           (march_fail[index]),
            .ram_enable     (march_enable[index]),
            .ram_write      (march_write[index]),
            .ram_address    (march_address[index]),
            .ram_write_data (march_data[index]),
            .ram_read_data  (read_data[index])
        );
    end

    assign bist_running = march_busy[0] || march_busy[1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_busy <= 1'b0;
            bist_done <= 1'b0;
            bist_fail <= 2'd0;
        end else begin
            bist_busy <= bist_running;
            bist_done <= march_done[0] || march_done[1];
            bist_fail <= {march_fail[1], march_fail[0]};
        end
    end

    // one port per macro: write-back first, then the read
    logic        function_enable;
    logic [7:0]  function_address;
    logic        ram_enable  [2];
    logic        ram_write   [2];
    logic [7:0]  ram_address [2];
    logic [63:0] ram_data    [2];

    assign read_grant       = read_request && !write_request && !bist_running;
    assign function_enable  = write_request || read_grant;
    assign function_address = write_request ? write_context : read_context;

    always_comb begin
        for (int index = 0; index < 2; index++) begin
            if (bist_running) begin
                ram_enable[index]  = march_enable[index];
                ram_write[index]   = march_write[index];
                ram_address[index] = march_address[index];
                ram_data[index]    = march_data[index];
            end else begin
                ram_enable[index]  = function_enable;
                ram_write[index]   = write_request;
                ram_address[index] = function_address;
                ram_data[index]    = write_word[64 * index +: 64];
            end
        end
    end

    pie_sram_256x64 u_ram_lo (
        .clk        (clk),
        .enable     (ram_enable[0]),
        .write      (ram_write[0]),
        .address    (ram_address[0]),
        .write_data (ram_data[0]),
        .read_data  (read_data[0])
    );

    pie_sram_256x64 u_ram_hi (
        .clk        (clk),
        .enable     (ram_enable[1]),
        .write      (ram_write[1]),
        .address    (ram_address[1]),
        .write_data (ram_data[1]),
        .read_data  (read_data[1])
    );

    // context read register, loaded the cycle after the read
    logic read_issued;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
        end else begin
            read_issued <= read_grant;
        end
    end

    always_ff @(posedge clk) begin
        if (read_issued) begin
            context_word <= {read_data[1][37:0], read_data[0]};
        end
    end

    assign active = bist_start || bist_running || bist_busy || bist_done || valid_update
                    || read_request || write_request || read_issued;

endmodule
