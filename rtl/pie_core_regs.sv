module pie_core_regs (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         request,
    input  logic         request_write,
    input  logic [6:0]   request_address,
    input  logic [8:0]   request_data,
    input  logic [127:0] request_key,
    output logic         acknowledge,
    output logic         response_error,
    output logic [31:0]  response_data,
    output logic [7:0]   pipe_enable,
    output logic         gate_override,
    output logic         key_write,
    output logic [7:0]   key_index,
    output logic [127:0] key_data,
    input  logic [7:0]   pipe_busy,
    output logic         bist_request,
    input  logic         bist_running,
    input  logic         bist_done,
    input  logic         bist_refused,
    input  logic         bist_pass,
    input  logic [17:0]  bist_fail,
    output logic         counter_clear,
    output logic [4:0]   counter_index,
    input  logic [31:0]  counter_value
);

    localparam logic [6:0] CTRL = 7'h04;
    localparam logic [6:0] STATUS = 7'h05;
    localparam logic [6:0] KEY_WRITE = 7'h0C;
    localparam logic [6:0] BIST_CTRL = 7'h10;
    localparam logic [6:0] BIST_STATUS = 7'h11;
    localparam logic [6:0] BIST_FAIL = 7'h12;

    logic        request_sync;
    logic        first_sample;
    logic        capture;
    logic        busy;
    logic        execute;
    logic        key_update;
    logic        key_commit;
    logic        respond;
    logic        stale;
    logic        write;
    logic [6:0]  address;
    logic [8:0]  data;
    logic        blocked;
    logic        refused;
    logic        update;
    logic [31:0] read_value;

    pie_sync u_request_sync (
        .clk      (clk),
        .data_in  (request),
        .data_out (request_sync)
    );

    // handshake
    assign capture = request_sync & ~acknowledge & ~busy;

    // a key write is acknowledged in the cycle that the copies store it, so that
    // a core reset can never cancel a key write that was already reported done
    assign respond = (execute & ~key_update) | key_commit;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_sample <= 1'b1;
            busy <= 1'b0;
            execute <= 1'b0;
            key_commit <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            first_sample <= 1'b0;
            execute <= capture;
            key_commit <= key_write;
            if (capture)
                busy <= 1'b1;
            else if (respond)
                busy <= 1'b0;
            if (respond)
                acknowledge <= 1'b1;
            else if (!request_sync)
                acknowledge <= 1'b0;
        end
    end

    // the apb side holds these while the request is up; a request already up
    // at the first sample after reset may predate the reset, so it is refused
    always_ff @(posedge clk) begin
        if (capture) begin
            stale <= first_sample;
            write <= request_write;
            address <= request_address;
            data <= request_data;
        end
    end

    // outcome
    assign blocked = bist_running & write & (address == CTRL | address == KEY_WRITE);
    assign refused = stale | blocked;
    assign update = execute & write & ~refused;
    assign key_update = update & address == KEY_WRITE;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pipe_enable <= 8'h00;
            gate_override <= 1'b0;
            key_write <= 1'b0;
            bist_request <= 1'b0;
            counter_clear <= 1'b0;
        end else begin
            key_write <= key_update;
            bist_request <= update & address == BIST_CTRL & data[0];
            counter_clear <= update & address[6:5] == 2'b10;
            if (update && address == CTRL) begin
                pipe_enable <= data[7:0];
                gate_override <= data[8];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (key_update) begin
            key_index <= data[7:0];
            key_data <= request_key;
        end
    end

    assign counter_index = address[4:0];

    // read data, held with the acknowledge
    always_comb begin
        read_value = 32'h0000_0000;
        if (address[6:5] == 2'b10)
            read_value = counter_value;
        else if (address == CTRL)
            read_value[8:0] = {gate_override, pipe_enable};
        else if (address == STATUS)
            read_value[8:0] = {bist_running, pipe_busy};
        else if (address == BIST_STATUS)
            read_value[3:0] = {bist_pass, bist_refused, bist_done, bist_running};
        else if (address == BIST_FAIL)
            read_value[17:0] = bist_fail;
    end

    always_ff @(posedge clk) begin
        if (execute) begin
            response_error <= refused;
            response_data <= refused ? 32'h0000_0000 : read_value;
        end
    end

endmodule
