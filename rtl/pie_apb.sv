module pie_apb (
    input  logic         pclk,
    input  logic         rst_n,
    input  logic         early_rst_n,
    input  logic [11:0]  paddr,
    input  logic         psel,
    input  logic         penable,
    input  logic         pwrite,
    input  logic [31:0]  pwdata,
    input  logic [3:0]   pstrb,
    output logic [31:0]  prdata,
    output logic         pready,
    output logic         pslverr,
    output logic         core_request,
    output logic         core_write,
    output logic [6:0]   core_address,
    output logic [8:0]   core_data,
    output logic [127:0] key_data,
    input  logic         core_acknowledge,
    input  logic         core_error,
    input  logic [31:0]  core_read_data
);

    localparam logic [31:0] ID_VALUE = 32'h5049_4501;

    typedef enum logic [1:0] {
        IDLE,
        REQUEST,
        RESPOND,
        RELEASE
    } state_t;

    state_t      state;
    logic [9:0]  word;
    logic        select_id;
    logic        select_scratch;
    logic        select_key_data;
    logic        select_read_write;
    logic        select_read_only;
    logic        select_write_only;
    logic        mapped;
    logic        error_now;
    logic        core_access;
    logic        access;
    logic        acknowledge_sync;
    logic        response_error;
    logic [31:0] response_data;
    logic [31:0] scratch;

    // decode
    assign word = paddr[11:2];
    assign select_id = word == 10'h000;
    assign select_scratch = word == 10'h001;
    assign select_key_data = word[9:2] == 8'h02;
    assign select_read_write = word == 10'h004 | word[9:5] == 5'b00010;
    assign select_read_only = word == 10'h005 | word == 10'h011 | word == 10'h012;
    assign select_write_only = word == 10'h00C | word == 10'h010;

    assign mapped = paddr[1:0] == 2'b00
                  & (select_id | select_scratch | select_key_data
                     | select_read_write | select_read_only | select_write_only);

    assign error_now = ~mapped
                     | (pwrite & (select_id | select_read_only))
                     | (~pwrite & select_write_only)
                     | (pwrite & (select_read_write | select_write_only) & pstrb != 4'hF);

    assign core_access = ~error_now & (select_read_write | select_read_only | select_write_only);

    assign access = psel & penable;

    pie_sync u_acknowledge_sync (
        .clk      (pclk),
        .data_in  (core_acknowledge),
        .data_out (acknowledge_sync)
    );

    // four-phase handshake to the core domain
    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            state <= RELEASE;
            core_request <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (access && core_access) begin
                        state <= REQUEST;
                        core_request <= 1'b1;
                    end
                end
                REQUEST: begin
                    if (acknowledge_sync) begin
                        state <= RESPOND;
                        core_request <= 1'b0;
                    end
                end
                RESPOND: begin
                    state <= RELEASE;
                end
                default: begin
                    if (!acknowledge_sync)
                        state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge pclk) begin
        if (state == IDLE && access && core_access) begin
            core_write <= pwrite;
            core_address <= word[6:0];
            core_data <= pwdata[8:0];
        end
    end

    always_ff @(posedge pclk) begin
        if (state == REQUEST && acknowledge_sync) begin
            response_error <= core_error;
            response_data <= core_read_data;
        end
    end

    // apb-domain registers
    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            scratch <= 32'h0000_0000;
            key_data <= '0;
        end else if (access && pwrite && !error_now) begin
            for (int b = 0; b < 4; b++) begin
                if (select_scratch && pstrb[b])
                    scratch[8*b +: 8] <= pwdata[8*b +: 8];
            end
            for (int w = 0; w < 4; w++) begin
                for (int b = 0; b < 4; b++) begin
                    if (select_key_data && word[1:0] == w[1:0] && pstrb[b])
                        key_data[32*w + 8*b +: 8] <= pwdata[8*b +: 8];
                end
            end
        end
    end

    // response
    assign pready = early_rst_n & access & (~core_access | state == RESPOND);
    assign pslverr = pready & (error_now | (core_access & response_error));

    always_comb begin
        prdata = 32'h0000_0000;
        if (core_access)
            prdata = response_data;
        else if (!error_now && select_id)
            prdata = ID_VALUE;
        else if (!error_now && select_scratch)
            prdata = scratch;
        else if (!error_now && select_key_data)
            prdata = key_data[32*word[1:0] +: 32];
    end

endmodule
