module pie_march #(
    parameter int WIDTH = 64
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             start,
    output logic             busy,
    output logic             done,
    output logic             fail,
    output logic             ram_enable,
    output logic             ram_write,
    output logic [7:0]       ram_address,
    output logic [WIDTH-1:0] ram_write_data,
    input  logic [WIDTH-1:0] ram_read_data
);

    // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
    logic       running;
    logic       finishing;
    logic       solid;
    logic [2:0] element;
    logic [7:0] address;
    logic       second;

    logic       descending;
    logic       pair;
    logic       is_read;
    logic       value_one;
    logic       last_op;
    logic       last_address;

    assign descending   = (element == 3'd3) || (element == 3'd4);
    assign pair         = (element != 3'd0) && (element != 3'd5);
    assign is_read      = (element == 3'd5) || (pair && !second);
    assign last_op      = !pair || second;
    assign last_address = descending ? (address == 8'd0) : (address == 8'd255);

    always_comb begin
        case (element)
            3'd1:    value_one = second;
            3'd2:    value_one = !second;
            3'd3:    value_one = second;
            3'd4:    value_one = !second;
            default: value_one = 1'b0;
        endcase
    end

    // checkerboard background alternates by address, solid background is zero
    function automatic logic [WIDTH-1:0] pattern(input logic solid_background, input logic odd, input logic one);
        logic [WIDTH-1:0] background;
        background = '0;
        if (!solid_background) begin
            for (int index = 0; index < WIDTH; index++) begin
                background[index] = (index % 2 == 1) ? odd : !odd;
            end
        end
        return one ? ~background : background;
    endfunction

    assign ram_enable     = running;
    assign ram_write      = running && !is_read;
    assign ram_address    = address;
    assign ram_write_data = pattern(solid, address[0], value_one);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running   <= 1'b0;
            finishing <= 1'b0;
            solid     <= 1'b0;
            element   <= 3'd0;
            address   <= 8'd0;
            second    <= 1'b0;
            done      <= 1'b0;
        end else if (start) begin
            running   <= 1'b1;
            finishing <= 1'b0;
            solid     <= 1'b0;
            element   <= 3'd0;
            address   <= 8'd0;
            second    <= 1'b0;
            done      <= 1'b0;
        end else begin
            done      <= finishing;
            finishing <= 1'b0;
            if (running) begin
                second <= pair && !second;
                if (last_op) begin
                    if (!last_address) begin
                        address <= descending ? address - 8'd1 : address + 8'd1;
                    end else if (element != 3'd5) begin
                        element <= element + 3'd1;
                        address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
                    end else if (!solid) begin
                        solid   <= 1'b1;
                        element <= 3'd0;
                        address <= 8'd0;
                    end else begin
                        running   <= 1'b0;
                        finishing <= 1'b1;
                    end
                end
            end
        end
    end

    // read data is compared in the cycle after the read
    logic compare;
    logic compare_solid;
    logic compare_odd;
    logic compare_one;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            compare <= 1'b0;
        end else begin
            compare <= running && is_read && !start;
        end
    end

    always_ff @(posedge clk) begin
        if (running && is_read) begin
            compare_solid <= solid;
            compare_odd   <= address[0];
            compare_one   <= value_one;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (start) begin
            fail <= 1'b0;
        end else if (compare && (ram_read_data != pattern(compare_solid, compare_odd, compare_one))) begin
            fail <= 1'b1;
        end
    end

    assign busy = running || finishing || compare;

endmodule
