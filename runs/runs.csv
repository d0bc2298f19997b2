run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,cells,note
pipe_place_1,2026-12-20,f3f4300+,pie_pipe,3_place,0.054,0.000,0.000,0,,4028.8,65.1,22268,first full-size placement; 6285 scan flops in 4 chains; utilization flagged (band 50-62); trial global route
top_place_1,2026-12-20,f3f4300+,pie_top,3_place,-4.198,-23.390,-0.011,23550,,7356.7,,52776,core_clk -0.431 slice valid to BIST idle check; overflow in the channels; -4.198 is test_mode to apb outputs (constraint fault)
top_place_2,2026-12-20,f3f4300+,pie_top,3_place,-4.190,-8.348,0.001,8516,,7215.9,,52378,no core straps in channels; setup repair after legalization; core_clk +0.042; overflow counts tracks over the derated capacity and no edge is over its raw tracks
top_place_3,2026-12-20,f3f4300+,pie_top,3_place,-4.188,-8.448,0.000,,,7206.2,,52421,present RTL; core_clk -0.101 at dma_rx0_tdata[54]: timing-driven global placement left an inverter 300 um off its path
top_place_4,2026-12-20,f3f4300+,pie_top,3_place,-4.404,-8.763,0.009,12247,,7132.6,,50223,global placement without timing weights; core_clk +0.044; apb_clk +0.025; only the test_mode constraint fault fails; 4 channel edges over their raw tracks
top_place_5,2026-12-20,f3f4300+,pie_top,3_place,-4.394,-8.744,0.001,,,7147.6,,50388,flow as handed over; core_clk +0.043; test_mode to apb outputs and to u_apb.key_data (constraint fault) fail
pipe_place_2,2026-12-20,cf5f0b0+,pie_pipe,3_place,0.047,0.000,0.009,0,,3873.6,55.7,21760,outline 69.12 x 138.24 and skid depth 2; density 0.66; 5914 scan flops in 4 chains; trial global route
top_place_6,2026-12-20,cf5f0b0+,pie_top,3_place,0.017,0.000,0.006,13157,,6781.6,68.6,46888,die 209.088 x 603.072 with placed partition views; overflow is tracks over the derated capacity at adjustment 0.25 (123 edges short of raw tracks; 1 track at 0.05)
pipe_route_1,2026-12-20,cf5f0b0+,pie_pipe,6_final,0.058,0.000,0.008,0,0,4152.1,58.6,24896,tree with repair in its hook; macro clock pins on register leaves; sign-off clocks fail: clock-pin slew 92.7 ps at TT on those two leaves
pipe_route_2,2026-12-20,cf5f0b0+,pie_pipe,6_final,0.026,0.000,0.009,1,0,4129.0,,24671,a leaf buffer for each macro clock pin; one edge one track over the derated capacity beside the macros at density 0.66
pipe_route_3,2026-12-20,cf5f0b0+,pie_pipe,6_final,0.030,0.000,0.009,0,0,4128.3,,24388,placement density 0.60 (0.62 and 0.60 tried to global route); tightest area 94%
pipe_route_4,2026-12-20,cf5f0b0+,pie_pipe,6_final,0.047,0.000,0.012,0,0,4209.3,59.2,25360,hold margin 15 ps (20 ps took 5131 hold buffers and 31 ps of setup); sign-off slack electrical clocks pass: setup +0.058 hold +0.012 skew 15 ps slew 24.7 ps
top_place_7,2026-12-20,cf5f0b0+,pie_top,3_place,0.018,0.000,0.007,13283,,6787.1,68.6,46547,routed partition views; constraints read again after the scan swap (committed SDC read -0.128 on rst_n to the counters before); 0 edges short of raw tracks; 1 track at 0.05
signoff_pipe_1,2026-12-20,f9abbf8+,pie_pipe,signoff,0.058,0.000,0.012,0,0,4209.3,59.2,25360,sign-off command whole: SIGNOFF PASS after the reserved inputs were allowed (first run failed structure and record)
