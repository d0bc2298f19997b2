pie_pipe: first placement at full size
======================================

The partition was placed on its designed floorplan (64.8 x 129.6 um, both context
macros mirrored against the west edge at mid height, pins on the east edge) from
the synthesis netlist of the present RTL. Every plain flip-flop was swapped for its
ASAP7 scan twin after the floorplan, the 895 clock gates that synthesis had tied off
took ``scan_en`` on their test enable, and four chains were stitched by location
after global placement. Timing is the slow corner of the flow constraints (5%
derates, 30 ps uncertainty, ideal clock, ``scan_en`` free), after the flow's setup
repair of the legalized placement.

Results
-------

=============================== ============== ============
figure                          plan or target placed
=============================== ============== ============
registers (scan flip-flops)     about 4,650    6,285
clock gates                     none counted   903
standard cells                  about 25,000   22,268
standard-cell area (um2)        3,200          4,029
utilization (cells, taps, RAMs) 56%            65.1%
worst setup slack (ns)          at least -0.05 +0.054
worst hold slack (ns)           after the tree +0.000
global-route overflow (trial)   0              0
SLVT cells                      at most 32%    1.1%
=============================== ============== ============

The worst setup paths run from the strip half of the realigner into the guard
engine (``u_strip.strip_end`` to ``u_guard.guard_crc_term``, +0.054 ns). The four
chains hold 1,572, 1,572, 1,572 and 1,569 flip-flops, and the ``scan_en`` tree
drives at most 64 pins a net.

A trial global route of an earlier placement of the same floorplan (stock layer
adjustment of 0.25) found no overflow. Demand was 35% of M3, 32% of M4, 22% of M5
and 21% of M6, so the pin edge and the band beside the macros have room.

Utilization
-----------

The floorplan check flags the utilization, because 65.1% lies outside the band of
50 to 62% that holds before RTL freeze. Scan flip-flops take 2,292 um2 (6,285 at
0.365 um2) against 1,674 um2 planned for 4,650 flip-flops, and the 903 clock gates
take 237 um2 that the plan did not count. The remaining logic (1,414 um2) and the
1,060 port and repair buffers (90 um2) are below the plan. At 56% the partition
would need about 9,800 um2 of core. Heights that keep rows and the 1.728 um grid
go in steps of 8.64 um: 64.8 x 146.88 um gives 57.5% and 64.8 x 155.52 um gives
54.3%. At the present size about 2,100 fewer flip-flops would be needed.

Not checked
-----------

No clock tree, routing or sign-off was run.
