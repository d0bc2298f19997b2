module pie_bist_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start_request,
    input  logic        start_allowed,
    input  logic [7:0]  pipe_done,
    input  logic [15:0] pipe_fail,
    input  logic [1:0]  key_done,
    input  logic [1:0]  key_fail,
    output logic        start,
    output logic        running,
    output logic        done,
    output logic        refused,
    output logic        pass,
    output logic [17:0] fail
);

    logic        accept;
    logic [9:0]  finished;
    logic [17:0] fail_seen;

    assign accept = start_request & start_allowed & ~running;

    // each unit's fail bits are valid from its done pulse on
    for (genvar p = 0; p < 8; p++) begin : g_pipe
        assign fail_seen[2*p+1:2*p] = pipe_fail[2*p+1:2*p] & {2{pipe_done[p]}};
    end

    assign fail_seen[17:16] = key_fail & key_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start <= 1'b0;
            running <= 1'b0;
            done <= 1'b0;
            refused <= 1'b0;
            pass <= 1'b0;
            finished <= '0;
            fail <= '0;
        end else begin
            start <= accept;
            if (start_request)
                refused <= ~accept;
            if (accept) begin
                running <= 1'b1;
                done <= 1'b0;
                pass <= 1'b0;
                finished <= '0;
                fail <= '0;
            end else if (running && &finished) begin
                running <= 1'b0;
                done <= 1'b1;
                pass <= ~|fail;
            end else if (running) begin
                finished <= finished | {key_done, pipe_done};
                fail <= fail | fail_seen;
            end
        end
    end

endmodule
