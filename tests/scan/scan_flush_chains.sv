module scan_flush_chains #(
    parameter int CHAINS = 4
) (
    input  logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  wire  [CHAINS-1:0] scan_out
);

    // flush pattern 0011, then a marker that no shift of the pattern matches
    localparam int              MARKER_BITS = 12;
    localparam bit [11:0]       MARKER      = 12'b1110_1000_1101;
    localparam int              TAIL_BITS   = 8;

    int  length     [CHAINS];
    bit  invert     [CHAINS];
    int  checked    [CHAINS];
    int  wrong      [CHAINS];
    int  complement [CHAINS];
    int  first_wrong[CHAINS];
    int  edges = 0;
    int  last_edge = 0;

    function automatic logic stream_bit(int chain_length, int index);
        if (index < chain_length)
            return (index % 4) >= 2;
        if (index < chain_length + MARKER_BITS)
            return MARKER[MARKER_BITS - 1 - (index - chain_length)];
        return ((index - chain_length - MARKER_BITS) % 4) >= 2;
    endfunction

    function automatic int stream_bits(int chain_length);
        return chain_length + MARKER_BITS + TAIL_BITS;
    endfunction

    always @(posedge clk)
        edges <= edges + 1;

    initial begin
        automatic bit failed = 0;
        for (int k = 0; k < CHAINS; k++) begin
            int value;
            if (!$value$plusargs($sformatf("chain%0d_length=%%d", k), length[k])) begin
                $display("SCAN FLUSH FAIL: no length for chain %0d", k);
                $finish;
            end
            value = 0;
            void'($value$plusargs($sformatf("chain%0d_invert=%%d", k), value));
            invert[k]      = value != 0;
            checked[k]     = 0;
            wrong[k]       = 0;
            complement[k]  = 0;
            first_wrong[k] = -1;
            if (length[k] + stream_bits(length[k]) > last_edge)
                last_edge = length[k] + stream_bits(length[k]);
        end
        for (int k = 0; k < CHAINS; k++)
            scan_in[k] = stream_bit(length[k], 0);

        // after t rising edges, scan_out shows stream bit t - length
        while (edges < last_edge) begin
            @(negedge clk);
            for (int k = 0; k < CHAINS; k++) begin
                automatic int index = edges - length[k];
                if (index >= 0 && index < stream_bits(length[k])) begin
                    automatic logic expected = stream_bit(length[k], index) ^ invert[k];
                    checked[k]++;
                    if (scan_out[k] !== expected) begin
                        wrong[k]++;
                        if (first_wrong[k] < 0)
                            first_wrong[k] = index;
                    end
                    if (scan_out[k] !== ~expected)
                        complement[k]++;
                end
                scan_in[k] = edges < stream_bits(length[k]) ? stream_bit(length[k], edges) : 1'b0;
            end
        end

        for (int k = 0; k < CHAINS; k++) begin
            if (checked[k] != stream_bits(length[k]) || wrong[k] != 0)
                failed = 1;
            $display("chain %0d: %0d flops, inverting %0d, %0d of %0d bits checked, %0d wrong, first wrong bit %0d%s",
                     k, length[k], invert[k], checked[k], stream_bits(length[k]), wrong[k], first_wrong[k],
                     wrong[k] != 0 && complement[k] == 0 ? ", the complement returned" : "");
        end
        $display("SCAN FLUSH %s after %0d shift cycles", failed ? "FAIL" : "PASS", edges);
        $finish;
    end

endmodule
