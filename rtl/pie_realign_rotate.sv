module pie_realign_rotate (
    input  logic [127:0] data_in,
    input  logic [3:0]   amount,
    output logic [127:0] data_out
);

    logic [127:0] by_one;
    logic [127:0] by_two;
    logic [127:0] by_four;

    // lane i moves to lane (i + amount) mod 16
    assign by_one   = amount[0] ? {data_in[119:0], data_in[127:120]} : data_in;
    assign by_two   = amount[1] ? {by_one[111:0], by_one[127:112]} : by_one;
    assign by_four  = amount[2] ? {by_two[95:0], by_two[127:96]} : by_two;
    assign data_out = amount[3] ? {by_four[63:0], by_four[127:64]} : by_four;

endmodule
