pie_top: global route through the channels
==========================================

Layer adjustments
-----------------

The channels hold no cells and no supply straps below M7, and every stream crosses its
column in one. Trial global routes of the clock tree database of ``top_cts_2`` judged the
adjustments, set by layer in the global route hook, while the placer keeps the
platform's 0.25.

============================================================ =============== ========
adjustment (M2, M3, M4, M5, M6, M7)                          tracks over     time (s)
============================================================ =============== ========
0.25 on every layer                                          17,742          76
0.25, and 0.05 more cut from M2, M4, M6 in the passages      66,855          108
0.10, 0.15, 0.05, 0.15, 0.05, 0.15                           2               8
0.05, 0.10, 0.05, 0.10, 0.05, 0.10                           1               6
0.15, 0.05, 0.05, 0.05, 0.05, 0.10 (kept)                    0               5
0.20, 0, 0.05, 0, 0.05, 0                                    0               5
============================================================ =============== ========

A region adjustment cuts on top of the layer's own, so it cannot give the passages more
room than the rest. The one edge left at 0.10 sat at the mouth of channel 2, on the
partition's corner. In every trial about 3% of the die asked for more than detailed routing
can fill (tightest 117 to 121%, at the channel mouths).

The flow's repair at global route
---------------------------------

The flow's own repair at this step started with design repair, which buffered 14,684 nets,
mostly those into or over the partitions, against coupling that no limit asks for. The
channel mouths then overflowed and the step stopped::

  [INFO RSZ-0038] Inserted 16179 buffers in 14684 nets.
  [INFO RSZ-9972] Found 17787 net(s) into or over blocks that need sharper edges.
  [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 157% near (198.4, 147.1) um.
  [ERROR GRT-0232] Routing congestion too high.

The flow's incremental repair is now skipped, and the hook repairs timing alone. Global
routing then ended with one track over on one edge, worst setup -3.6 ps and total -5.4 ps
on the global routes, and 8,473 more hold cells.

Hold on the global routes' clock
--------------------------------

The global routes' estimate of the tree differs from extraction far more than the
placement estimate does. Measured on the global route database of ``top_route_3``:

================================ ============== ============== =============
slow corner, top registers (ps)  placement est. global routes  extracted
================================ ============== ============== =============
earliest                         563            606            522
mean                             581            642            549
latest                           597            722            573
================================ ============== ============== =============

Hold repaired against the global routes' tree padded the stream inputs until they failed
setup after extraction (nine hold cells on ``dma_tx2_tdata[10]``, -64 ps, which had +67 ps
of hold at the fast corner once extracted). The hook now repairs setup on the global
routes and hold on the placement estimate, whose tree is near the extracted one, and a
repair on the extracted wires follows detailed routing (``top_route_4``).

Not checked
-----------

Congestion was judged by the router's own count; the channels were not checked track by
track.
