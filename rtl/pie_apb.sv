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
    logic        setup;
    logic        access;
    logic        held_error;
    logic        held_core;
    logic [31:0] held_data;
    logic [31:0] read_value;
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

    assign setup = psel & ~penable;
    assign access = psel & penable;

    // The decode and the read value are registered at the end of the setup phase, while the
    // address is already stable, so that no port path runs from paddr to prdata or pslverr.
    always_comb begin
        read_value = 32'h0000_0000;
        if (!error_now && select_id)
            read_value = ID_VALUE;
        else if (!error_now && select_scratch)
            read_value = scratch;
        else if (!error_now && select_key_data)
            read_value = key_data[32*word[1:0] +: 32];
    end

    // no reset, since a setup phase may fall in the last cycle of an apb reset
    always_ff @(posedge pclk) begin
        if (setup) begin
            held_error <= error_now;
            held_core <= core_access;
            held_data <= read_value;
        end
    end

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
                    if (access && held_core) begin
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
        if (state == IDLE && access && held_core) begin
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
        end else if (access && pwrite && !held_error) begin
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
    // ready waits for the retimed reset too, so that an access never ends while the logic is in reset
    assign pready = early_rst_n & rst_n & access & (~held_core | state == RESPOND);
    assign pslverr = pready & (held_error | (held_core & response_error));
    assign prdata = held_core ? response_data : held_data;

endmodule
