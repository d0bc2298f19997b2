module pie_egress #(
    parameter int DEPTH = 4
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         insert_valid,
    output logic         insert_ready,
    input  logic [127:0] insert_data,
    input  logic [15:0]  insert_keep,
    input  logic         insert_last,
    input  logic [31:0]  insert_user,

    output logic [127:0] out_tdata,
    output logic [15:0]  out_tkeep,
    output logic         out_tlast,
    output logic [31:0]  out_tuser,
    output logic         out_tvalid,
    input  logic         out_tready,

    output logic         active
);

    localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
    localparam int LEVEL_WIDTH   = $clog2(DEPTH + 1);

    logic [176:0]             skid [DEPTH];
    logic [POINTER_WIDTH-1:0] skid_write;
    logic [POINTER_WIDTH-1:0] skid_read;
    logic [LEVEL_WIDTH-1:0]   skid_level;

    logic         take;
    logic         out_free;
    logic         bypass;
    logic         push;
    logic         pop;
    logic [176:0] incoming;
    logic [176:0] head;

    // hand-over and bypass
    assign insert_ready = skid_level != LEVEL_WIDTH'(DEPTH);
    assign take         = insert_valid && insert_ready;
    assign out_free     = !out_tvalid || out_tready;
    assign bypass       = take && (skid_level == '0) && out_free;
    assign push         = take && !bypass;
    assign pop          = out_free && (skid_level != '0);
    assign incoming     = {insert_user, insert_last, insert_keep, insert_data};
    assign head         = skid[skid_read];

    always_ff @(posedge clk) begin
        if (push) begin
            skid[skid_write] <= incoming;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_write <= '0;
            skid_read  <= '0;
            skid_level <= '0;
        end else begin
            if (push) begin
                skid_write <= (skid_write == POINTER_WIDTH'(DEPTH - 1)) ? '0 : skid_write + 1'b1;
            end
            if (pop) begin
                skid_read <= (skid_read == POINTER_WIDTH'(DEPTH - 1)) ? '0 : skid_read + 1'b1;
            end
            skid_level <= skid_level + LEVEL_WIDTH'(push) - LEVEL_WIDTH'(pop);
        end
    end

    // output register, loaded whenever the consumer is ready
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_tvalid <= 1'b0;
            out_tdata  <= 128'd0;
            out_tkeep  <= 16'd0;
            out_tlast  <= 1'b0;
            out_tuser  <= 32'd0;
        end else if (out_free) begin
            out_tvalid <= bypass || pop;
            if (pop) begin
                {out_tuser, out_tlast, out_tkeep, out_tdata} <= head;
            end else if (bypass) begin
                {out_tuser, out_tlast, out_tkeep, out_tdata} <= incoming;
            end
        end
    end

    assign active = insert_valid || out_tvalid || (skid_level != '0);

endmodule
