module pie_pipe (clk, in_tvalid, out_tvalid, busy);
 input clk;
 input in_tvalid;
 output out_tvalid;
 output busy;

 wire gated_clk;
 wire clk_buffered;
 wire valid_n;
 wire valid_q;
 wire busy_n;

 ICGx1_ASAP7_75t_L clock_gate (.ENA(in_tvalid), .SE(1'b0), .CLK(clk), .GCLK(gated_clk));
 BUFx2_ASAP7_75t_SL clock_buffer (.A(clk), .Y(clk_buffered));
 DFFHQNx1_ASAP7_75t_SL valid_reg (.CLK(gated_clk), .D(in_tvalid), .QN(valid_n));
 DFFHQNx1_ASAP7_75t_SL busy_reg (.CLK(clk_buffered), .D(valid_q), .QN(busy_n));
 DFFHQNx1_ASAP7_75t_R held_reg (.CLK(clk), .D(valid_q), .QN(out_tvalid));
 INVx1_ASAP7_75t_SL valid_inverter (.A(valid_n), .Y(valid_q));
 INVx1_ASAP7_75t_R busy_inverter (.A(busy_n), .Y(busy));
endmodule
