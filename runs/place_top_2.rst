pie_top: placement on the new die and exceptions after the scan swap
====================================================================

The top was placed on the new die (209.088 x 603.072 um, partitions at a pitch of
146.88 um, spine 54.432 um) from a fresh synthesis netlist. The first placement took views
of the placed partition, the second the views of the routed partition (extracted wires,
built tree, one corner per run). Timing is the slow and fast corners with ideal clocks.

Exceptions after the scan swap
------------------------------

The placement report now reads the committed flow constraints, and against them the top
with the routed partition's views failed by 128 ps, on paths from ``rst_n`` through the
reset synchronizer's test multiplexer into the error counters::

  Startpoint: rst_n (input port)
  Endpoint: u_counters.count[474]$_DFFE_PP_
                              -128.4   slack (VIOLATED)

The flow had timed the same database as met (+0.022 ns). Its constraints are written out
after the floorplan, and the bound ``set_max_delay 1000 -from rst_n -to [all_registers]``
was written with the registers that were left after the scan swap, which were the two
reset synchronizers and the macros. The 9,242 swapped flops had left the list, so every
path from the reset pins to them went untimed through placement. The swap hook now reads
the constraints again after the swap, and the written bounds name all 9,242 registers. The
partition has no such list, and its results came out the same to the last cell.

====================================== ============ ============ ============
figure                                 placed views routed views routed views,
                                                                 read again
====================================== ============ ============ ============
worst setup slack, committed SDC (ns)  not read     -0.128       +0.018
worst setup slack, flow's SDC (ns)     +0.017       +0.022       +0.018
worst hold slack (ns)                  +0.006       +0.006       +0.007
standard cells                         46,888       46,983       46,547
standard-cell area (um2)               6,782        6,797        6,787
utilization (cells, taps, macros)      68.6%        68.6%        68.6%
====================================== ============ ============ ============

Channels
--------

A trial global route at the stock layer adjustment of 0.25 wanted 13,283 tracks more than
the derated capacity, almost all in the channels and at their mouths, with no edge short of
its raw tracks. At an adjustment of 0.05 one track on one edge was left. The first
placement on this die had left 123 edges short of raw tracks at 0.25.

``check-floorplan-top`` passes (key tables within row 1 and clear of the passages,
partition edges on their grids). The mesh is centred on the die, with 48 bumps a rail.

Not checked
-----------

The top was not routed and had no clock tree.
