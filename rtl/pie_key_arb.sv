module pie_key_arb (
    input  logic            clk,
    input  logic            rst_n,
    input  logic [3:0]      request,
    input  logic [3:0][7:0] request_key,
    input  logic            write,
    input  logic [7:0]      write_index,
    output logic            access_enable,
    output logic            access_write,
    output logic [7:0]      access_address,
    output logic [1:0]      access_pipe
);

    logic [3:0]      pending;
    logic [3:0][7:0] pending_key;
    logic [1:0]      last_pipe;
    logic            found;
    logic [1:0]      found_pipe;
    logic            grant;

    // round robin, starting after the pipe served last
    always_comb begin
        found = 1'b0;
        found_pipe = last_pipe;
        for (int offset = 1; offset <= 4; offset++) begin
            if (!found && pending[2'(last_pipe + 2'(offset))]) begin
                found = 1'b1;
                found_pipe = 2'(last_pipe + 2'(offset));
            end
        end
    end

    // a key write takes the cycle of both copies
    assign grant = found & ~write;

    // request registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending <= 4'b0000;
            last_pipe <= 2'd3;
        end else begin
            pending <= (pending & ~({3'b000, grant} << found_pipe)) | request;
            if (grant)
                last_pipe <= found_pipe;
        end
    end

    for (genvar p = 0; p < 4; p++) begin : g_key
        always_ff @(posedge clk) begin
            if (request[p])
                pending_key[p] <= request_key[p];
        end
    end

    // sram address register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_enable <= 1'b0;
            access_write <= 1'b0;
        end else begin
            access_enable <= write | found;
            access_write <= write;
        end
    end

    always_ff @(posedge clk) begin
        if (write)
            access_address <= write_index;
        else if (found)
            access_address <= pending_key[found_pipe];
    end

    always_ff @(posedge clk) begin
        if (grant)
            access_pipe <= found_pipe;
    end

endmodule
