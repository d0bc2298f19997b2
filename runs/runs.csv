run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,cells,note
pipe_place_1,2026-12-20,f3f4300+,pie_pipe,3_place,0.054,0.000,0.000,0,,4028.8,65.1,22268,first full-size placement; 6285 scan flops in 4 chains; utilization flagged (band 50-62); trial global route
top_place_1,2026-12-20,f3f4300+,pie_top,3_place,-4.198,-23.390,-0.011,23550,,7356.7,,52776,core_clk -0.431 slice valid to BIST idle check; overflow in the channels; -4.198 is test_mode to apb outputs (constraint fault)
top_place_2,2026-12-20,f3f4300+,pie_top,3_place,-4.190,-8.348,0.001,8516,,7215.9,,52378,no core straps in channels; setup repair after legalization; core_clk +0.042; overflow counts tracks over the derated capacity and no edge is over its raw tracks
top_place_3,2026-12-20,f3f4300+,pie_top,3_place,-4.188,-8.448,0.000,,,7206.2,,52421,present RTL; core_clk -0.101 at dma_rx0_tdata[54]: timing-driven global placement left an inverter 300 um off its path
top_place_4,2026-12-20,f3f4300+,pie_top,3_place,-4.404,-8.763,0.009,12247,,7132.6,,50223,global placement without timing weights; core_clk +0.044; apb_clk +0.025; only the test_mode constraint fault fails; 4 channel edges over their raw tracks
top_place_5,2026-12-20,f3f4300+,pie_top,3_place,-4.394,-8.744,0.001,,,7147.6,,50388,flow as handed over; core_clk +0.043; test_mode to apb outputs and to u_apb.key_data (constraint fault) fail
