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
top_cts_1,2026-12-20,a0aabe4+,pie_top,4_cts,-0.102,-2.372,0.010,,,7576.9,,55349,tree balanced through the root gates against the views' insertion delay; wrapper ICGx1 root gates; tvalid ports into the root gate enables -0.102; 8405 hold cells
top_cts_2,2026-12-20,a0aabe4+,pie_top,4_cts,-0.015,-0.148,0.010,,,7586.7,,56198,root gates ICGx4 and up to four clock buffers ahead of each; top registers 508 ps in place of 615 at slow; 9528 hold cells
top_grt_1,2026-12-20,a0aabe4+,pie_top,5_1_grt,-0.051,-2.165,,514,,,,,flow's repair at global route buffered 14684 nets against coupling (16179 buffers); stopped on congestion (GRT-0232)
top_grt_2,2026-12-20,a0aabe4+,pie_top,5_1_grt,-0.004,-0.005,0.010,1,,8414.9,,64683,layer adjustments 0.15 0.05 0.05 0.05 0.05 0.10 (M2 to M7) in the hook; flow's repair skipped and timing repaired in the hook; 8473 more hold cells
top_route_1,2026-12-20,a0aabe4+,pie_top,5_route,,,,,227,,,,detailed route of top_grt_2 in 53 s: core M6 straps ending 0.09 um from the partitions' pin edge; vias stacked in the partition's obstruction; west pins beside the first M5 strap's vias
top_route_2,2026-12-20,a0aabe4+,pie_top,5_route,-0.024,-0.784,0.000,0,3,7818.6,,57302,partition grid halo 1.08 um at the pin edges and M5 straps offset 2.7 um; hold only at global route (10493 cells); 438 more markers between the two key tables (0.02 um apart); figures at global route
top_route_3,2026-12-20,3ec7c67+,pie_top,6_final,-0.064,-0.329,-0.011,0,2,7712.8,69,56208,key tables 4 sites apart; south pin rule missed the straps; stream inputs padded with hold cells against the global routes' tree fail setup after extraction; fast +0.191 and -0.005; GDS
top_route_4,2026-12-20,c051940+,pie_top,6_final,-0.047,-0.893,0.022,3,0,7999.1,70,59926,hold on the placement estimate at global route and repair on extracted wires after detailed route (823 hold cells); fast +0.157 and +0.008; fails are input tvalid to root gate enables BIST and slice enables and reset to tready; GDS merged
top_route_5,2026-12-20,c051940+,pie_top,6_final,-0.055,-1.833,0.003,,0,8015.0,,60183,hold repair kept off the tvalid nets from port to first branch; hold cells of the setup repair still landed there; fast +0.136 and -0.006
top_route_6,2026-12-20,c051940+,pie_top,6_final,-0.031,-0.225,-0.010,,0,8031.3,,59936,every repair kept off the tvalid stems; clock gates fed straight from a stem missed hold (fast -0.011)
top_route_7,2026-12-20,c051940+,pie_top,6_final,-0.022,-0.214,0.025,31,0,7965.2,70,60037,as top_route_6 with the registers and clock gates on a stem's end moved to a branch of their own; fast +0.138 and +0.009; 10433 hold cells; GDS
top_route_8,2026-12-20,a321613+,pie_top,6_final,-0.040,-0.129,0.022,1,0,7751.7,69,56104,flow of top_route_7 on the netlist with misaligned APB writes dropped (92540e4); built by make handoff; fast +0.167 and +0.009; 7066 hold cells; misses are reset to tready outputs and tvalid to slice enables; GDS
top_route_9,2026-12-20,a321613+,pie_top,5_route,,,,,2658,9068.8,,72000,top_route_8 with a setup margin of 10 ps in every repair: 72000 cells at global route and the repair after routing left 2658 router violations; extraction refused the layout; dropped
signoff_top_1,2026-12-20,a321613+,pie_top,signoff,-0.022,-0.207,0.005,1,0,7751.7,69,56104,slack electrical clocks on top_route_8: electrical and clocks pass (latency 489 ps; skew 58 ps; port skew 36 ps; slew 26.4 ps); slack fails on 31 setup ends at SS (tvalid to slice enables) and dma_tx1_tready -0.009
pipe_route_5,2026-12-20,2172bd0,pie_pipe,6_final,0.047,0.000,0.012,0,0,4209.3,59.2,25360,the partition's flow again on a new machine from the same netlist at 8 threads: every figure equal to signoff_pipe_1's layout; views one corner per run
top_place_8,2026-12-20,2172bd0,pie_top,3_place,-0.100,-1.931,0.001,,,6565.7,,45152,first placement after the port changes: apb_paddr to apb_prdata through the read multiplexer 100 ps short (700 ps between the APB budgets); APB decode then registered in the setup phase
top_route_10,2026-12-20,170639a+,pie_top,6_final,0.001,0.000,0.007,,0,7920.6,,59728,RTL of 2172bd0 with the reset bypass kept apart and the scan outputs' buffers kept: sign-off slack 42 of 42 and electrical 13 of 13 pass (top_timing_1); crossings and structure pass
top_route_11,2026-12-20,36a74da,pie_top,6_final,0.006,0.000,0.007,,0,7776.2,,59592,as top_route_10 with apb_pready also waiting for the retimed APB reset (review C1); GDS
signoff_top_2,2026-12-20,36a74da,pie_top,signoff,0.019,0.000,0.003,,0,7776.2,,59592,first whole sign-off run of the top (105 min): 24 checks pass; equiv and rtl fail on partition scan inputs; IR VDD 3.88% and VSS 5.03%; mutants 25 of 30; coverage stopped on a bench run being written
top_route_12,2026-12-20,fb2e6c3,pie_top,6_final,0.014,0.000,0.007,,0,8060.2,,61608,M8 and M9 bundles of five straps and pad sources: IR VDD passes and VSS 2.23% at the west strip's channel mouths; equiv and structure pass with the partitions in RTL scan order
top_route_13,2026-12-20,fb2e6c3+,pie_top,5_route,,,,,27,,,,partition grid halo taken off the outer edges to keep an M5 pair beside the receive column: detailed route left 27 violations after 17 rounds at the west channel mouths (x 4.3 um); reverted
top_route_14,2026-12-20,95b85e1,pie_top,6_final,0.014,0.000,0.007,,0,8060.2,,61608,top_route_12's flow again after the halo trial; every figure equal; final top layout
signoff_top_3,2026-12-20,95b85e1,pie_top,signoff,0.006,0.000,0.005,,0,8060.2,,61608,whole sign-off run of the final top with --record (72 min): 26 pass; ir VSS 2.23%, two output slews and mutants 25 of 30 fail, all in pending
flat_timing_2,2026-12-20,95b85e1,chip,flat,0.014,0.000,0.007,,,,,,flat timing of pipe_route_5 and top_route_14 in four sessions: boundary +0.030 ns setup at slow and +0.018 ns hold at fast
top_cts_2,2026-12-20,a56dd98+,pie_top,4_cts,0.011,0.000,,,,,,47716,clock trunk built by hand from the west pin through the middle channel to taps beside the root gates: top registers' mean latency 567.5 ps on the placement of top_route_14 against 602.9 and 615.4 ps in the whole flow; not kept (runs/top_cts_2.rst)
top_route_15,2026-12-20,a56dd98+,pie_top,5_route,,,,,72,,,,hold buffers for hold repair (5413 hold cells at global route against 13066); the flow's slew repair at 20% margins in the global-route and routed hooks also buffered 8848 nets over the partitions and the routed ECO left 72 router violations in the east strip; extraction refused the layout
top_route_16,2026-12-20,a56dd98+,pie_top,6_final,0.009,0.000,0.009,,0,7666.6,,57814,slew repair taken out of the hooks; after routing a buffer on each net over 80% of its slew limit (none) and hold repair at 3 ps margin; passages take the other rail's nearest M8 bundle strap; electrical 13 of 13 and slack 42 of 42 (signoff_top_4); IR refused: the bottom swap cut the VDD M9 straps short of the first bumps
top_route_17,2026-12-20,a56dd98+,pie_top,6_final,0.009,0.000,0.009,,0,7666.7,,57817,outermost M8 strap of each rail kept; IR VDD 1.54% VSS 2.40% at the west channel 3 mouth whose VSS strap went to VDD (signoff_top_5)
top_route_18,2026-12-20,a56dd98+,pie_top,6_final,0.013,0.000,0.007,,0,7566.0,,56909,each rail's strap nearest a passage moves to its middle; IR VDD 1.47% VSS 2.33% at the west channel 1 mouth (signoff_top_6); electrical and slack pass
top_route_19,2026-12-20,a56dd98+,pie_top,6_final,0.023,0.000,0.009,,0,7513.6,,56483,M8 and M9 straps of the two rails alternate every 5 um; IR VDD 1.80% VSS 2.17% at the west channel 3 mouth (signoff_top_7); the strip's inner cells 4.5 um of M1 from an M5 strap
top_route_20,2026-12-20,a56dd98+,pie_top,6_final,0.008,0.000,0.005,,0,7609.3,,55187,an M5 pair at the west strip's inner edge besides the alternating M8 and M9 straps: IR VDD 1.59% VSS 1.45% (signoff_top_8); 7358 hold cells
top_route_21,2026-12-20,167ca13,pie_top,6_final,0.008,0.000,0.005,,0,7609.3,,55187,top_route_20 with the bump pins found on the alternating straps (same netlist); whole sign-off run signoff_top_9 stopped after 25 checks: hold at the fast corner -0.001 ns on two port paths that the flow read at +0.014
top_route_22,2026-12-20,682bd3c,pie_top,6_final,0.018,0.000,0.005,,0,7716.2,,57028,hold repair after routing at 10 ps margin again (2941 hold cells added there); the layout of signoff_top_10
signoff_pipe_2,2026-12-20,682bd3c,pie_pipe,signoff,0.058,0.000,0.012,,0,4209.3,59.2,25360,whole sign-off run of pipe_route_5 with the outline goal of the limits (39 min at -j 4): SIGNOFF PASS, 28 checks
signoff_top_9,2026-12-20,167ca13,pie_top,signoff,,,-0.001,,,7609.3,,55187,whole run on top_route_21 stopped after 25 checks: hold at the fast corner -0.001 ns on two port paths (trn_rx2_tdata[14]); power and ir could not run without the partition's report
signoff_top_10,2026-12-20,682bd3c,pie_top,signoff,,,-0.002,,,7716.2,,57028,whole run on top_route_22 stopped after 20 checks (all others pass): hold at the fast corner -0.0015 ns on three port paths that the flow read above 10 ps
top_route_23,2026-12-20,6ade70e,pie_top,6_final,0.018,0.000,0.010,,0,7719.4,,57083,one more hold buffer on each register input under 20 ps of hold after routing (55); the layout of signoff_top_11
signoff_top_11,2026-12-21,6ade70e,pie_top,signoff,0.011,0.000,-0.0004,,0,7719.4,,57083,whole sign-off run on top_route_23 (59 min): SIGNOFF FAIL with 27 passed; IR VDD 1.59% VSS 1.45%; electrical 13 of 13; slack fails on one hold endpoint by 0.38 ps (now in pending); mutants open 25 of 30
top_route_24,2026-12-21,79ebf86,pie_top,6_final,0.019,0.000,0.010,,0,7722.3,,57132,the release build's top: after routing the layout is extracted as at sign-off and timed alone at the fast corner; 49 slice inputs under 10 ps got a hold buffer; signoff --only slack: setup +0.0099 ns hold +0.0017 ns
release_1_0_pipe,2026-12-21,79ebf86,pie_pipe,signoff,0.058,0.000,0.012,,0,4209.3,59.2,25360,release run on a clean checkout: the partition's layout equals pipe_route_5 figure for figure; whole sign-off run (23 min at -j 8): SIGNOFF PASS with 28 checks
release_1_0_top,2026-12-21,39647e7,pie_top,signoff,0.010,0.000,0.0017,,0,7722.3,,57132,release run on top_route_24 (76 min at -j 8 beside a CI trial): SIGNOFF OPEN with 28 passed; open: mutants 25 of 30 (pending); IR VDD 1.59% VSS 1.45%
flat_timing_3,2026-12-21,337b9cc,chip,flat,0.010,0.000,0.002,,,,,,flat timing of the release layouts with both extracted as at sign-off: func slow setup +0.010 ns and fast hold +0.002 ns; boundary +0.066 and +0.014 ns
pipe_eco_1,2026-12-21,5b43f25+,pie_pipe,6_final,-0.001,-0.001,0.017,,0,4209.4,59.2,25360,ingress gate ECO on release 1.0's routed partition: 3 cells added and 3 removed; the new cells at the middle of their nets' pins left one enable path 1 ps short
pipe_eco_2,2026-12-21,3005b07,pie_pipe,6_final,0.047,0.000,0.018,,0,4209.4,59.2,25360,new cells between their drivers and loads; signoff PASS with 29 checks (frozen: 3 added 3 removed 15 nets rerouted); the top then missed setup by 52.5 ps on pipe_enable[3] to u_rx3/in_tvalid (431 ps setup in the view)
pipe_eco_3,2026-12-21,3005b07+,pie_pipe,6_final,0.047,0.000,0.017,,0,4209.5,59.2,25361,in_tvalid joined last by an OR2 on the accepted-beat net: in_tvalid setup 257 ps; the view's minimum period 1017 ps failed the top's min_period check by 17 ps
pipe_eco_4,2026-12-21,aa92093,pie_pipe,6_final,0.047,0.000,0.018,,0,4209.5,59.2,25361,in_tvalid joined last by an AO21 on the buffered in_tvalid and in_tready, next drive strength: 4 cells added 3 removed 12 nets rerouted; view minimum period 996 ps; top signoff --only slack setup +0.0052 ns hold +0.0017 ns
release_1_1_pipe,2026-12-21,46d380b,pie_pipe,signoff,0.057,0.000,0.012,,0,4209.5,59.2,25361,release 1.1 run on a clean checkout: release 1.0's layouts rebuilt (figure for figure) and the ingress gate ECO on the partition; pie_pipe-eco sign-off (24 min at -j 8): SIGNOFF PASS with 29 checks; frozen 4 added 3 removed 0 resized 0 moved 17 nets rerouted
release_1_1_top,2026-12-21,46d380b,pie_top,signoff,0.005,0.000,0.0017,,0,7722.3,,57132,release 1.1 run: release 1.0's top layout holding the ECO'd partition; pie_top-eco sign-off (86 min at -j 8 beside the layout checks): SIGNOFF OPEN with 29 passed; open: mutants 25 of 30 (pending); frozen netlist/ports/clock tree 0 changes; flat timing boundary setup +0.012 ns
top_area_E4,2026-12-21,41a677f,pie_top,6_final,0.0077,0.000,0.0043,,0,,,53737,release 1.2 flow: register policy free in synthesis; setup repair spends slack; hold 0 ps on global routes and 3 ps routed; signoff --only slack setup +0.0077 hold +0.0043 ns; shift setup +0.1873 ns
top_area_C1,2026-12-21,166d87d+,pie_top,6_final,0.0214,0.000,0.0060,,0,,,50485,E4 with AOI/OAI gates of the smallest drives in synthesis and hold cells at each stream bit's split; last hold check on sign-off's constraints of both modes; signoff --only slack
top_area_C2,2026-12-21,6177893,pie_top,6_final,0.0442,0.000,0.0081,,0,,,48119,C1 with the scan chains stitched again in tree order (hold cells 3929); signoff --only slack setup +0.0442 hold +0.0081 ns; equiv and rtl pass
release_1_2_top,2026-12-22,9cc3758,pie_top,signoff,0.044,0.000,0.0081,,0,7092.9,,48119,release 1.2 run on a clean checkout: new top around release 1.1's partition; pie_top-r12 sign-off (78 min at -j 8 beside the layout checks): SIGNOFF OPEN with 27 passed; open: mutants 25 of 30 and goal placed_cells 48119 against 45000 (pending); frozen ports/pins/pin order/outline 0 changes; flat timing boundary hold +0.012 ns
pipe_eco_5,2026-12-22,7109db4,pie_pipe,6_final,0.047,0.000,0.012,,0,4209.7,59.2,25361,ingress gate and context busy flag ECOs on release 1.0's routed partition in one run: 7 cells added 6 removed 0 moved or resized 30 nets rerouted; signoff --only frozen equiv slack: setup +0.0575 hold +0.0124 ns
top_r12_again,2026-12-23,af4466a,pie_top,6_final,0.056,0.000,0.009,,0,,,48119,release 1.2's top built again on this machine (make top-r12 at af4466a): 48119 routed cells and 3929 hold cells as in release_1_2; tree 1070 leaf buffers depth 6-13
top_r13_1,2026-12-22,7109db4,pie_top,6_final,0.016,0.000,0.009,,0,6994.3,,50094,top with the core registers' wait laid out with release 1.2's settings around the ECO'd partition: tree 1226 leaf buffers depth 7-17 and 40 ps later; hold cells 5861; signoff --only slack setup +0.0094 hold +0.0074 ns
release_1_3_pipe,2026-12-23,cf63dc2,pie_pipe,signoff,0.057,0.000,0.012,,0,4209.7,59.2,25361,release 1.3 run on a clean checkout: release 1.0's layout with the ingress gate and context busy ECOs; pie_pipe-eco sign-off (24 min at -j 8): SIGNOFF PASS with 29 checks; frozen 7 added 6 removed 0 moved 30 nets rerouted
release_1_3_top,2026-12-23,cf63dc2,pie_top,signoff,0.009,0.000,0.0074,,0,6994.3,,50094,release 1.3 run: top laid out anew with the core registers' wait; pie_top-r12 sign-off (60 min at -j 8 beside the layout checks): SIGNOFF OPEN with 28 passed; open: mutants 25 of 30 and goal placed_cells 50094 against 45000; flat timing boundary hold +0.011 ns shift setup +0.143 ns
top_r14_1,2026-12-23,3d648e7,pie_top,6_final,0.016,0.000,0.008,,0,7045.2,,49761,top with the core registers loading KEY_DATA on the first synchronized request laid out with release 1.2's settings around the ECO'd partition (7 min to the routed top at 8 threads): hold cells 5620; signoff --only equiv slack clocks crossings frozen structure electrical pass: setup +0.0097 hold +0.0073 ns shift setup +0.146 ns
release_1_4_pipe,2026-12-23,674114f,pie_pipe,signoff,0.057,0.000,0.012,,0,4209.7,59.2,25361,release 1.4 run on a clean checkout: release 1.3's partition rebuilt with the same figures; pie_pipe-eco sign-off (40 min at -j 8; apb_reset now 91 us in its gate-level runs): SIGNOFF PASS with 29 checks; mutants 28 of 30 (survivors #1 and #6) and 20 of 20
release_1_4_top,2026-12-23,674114f,pie_top,signoff,0.0097,0.000,0.0073,,0,7045.2,,49761,release 1.4 run: top laid out anew with the core registers loading KEY_DATA on the first synchronized request; pie_top-r12 sign-off (74 min at -j 8 beside the layout checks and a CI trial): SIGNOFF OPEN with 28 passed; open: mutants 25 of 30 and goal placed_cells 49761 against 45000; flat timing boundary hold +0.021 ns shift setup +0.146 ns
