pie_top: first placement and the channel supply straps
======================================================

The top was placed on its designed floorplan with the eight partitions as macros
(views written from the placed partition, one corner a session, without a driving
cell) and the synthesis script's netlist of the present RTL. Timing is the slow
corner of the flow constraints with ideal clocks. A trial global route of each
placed database judged the channels.

First run
---------

The first placement left the core clock 431 ps short, on paths from the input port
slices to the BIST idle check and to the root clock gates::

  Startpoint: g_pipe[1].u_in_slice.out_valid$_DFFE_PP_
  Endpoint: u_bist.fail[2]$_DFFE_PP_
                            -430.9   slack (VIOLATED)

The slice's valid register was pulled away from its data registers towards the BIST
controller, and its long net was only buffered for slew, because the stock flow
repairs setup first after the clock tree. The trial global route (stock layer
adjustment of 0.25) wanted 23,550 tracks more than the derated capacity (M2 11,225,
M4 6,025, M6 6,261), almost all of it in the three channels, where 390 stream wires
cross each column. An 8.64 um channel offers 539
horizontal tracks (M2 224, M4 180, M6 135), and the core grid's M5 and M6 straps
took one supply pair out of each channel.

Fixes
-----

The partitions' macro grid now has a halo of 4.32 um above and below, so that the
core grid's M5 and M6 straps stop at the channels and the channel tracks carry
signals only. The edge strips and the spine keep their straps and reach M7. The
placed database is now the one repaired for setup after legalization (the flow's
post-placement repair step), which the partition also takes.

====================================== ============ ============ ============
figure                                 first run    fixes        no timing
                                                                 weights
====================================== ============ ============ ============
worst core_clk setup slack (ns)        -0.431       +0.042       +0.044
core_clk endpoints failing setup       58           0            0
worst apb_clk setup slack (ns)         not read     not read     +0.025
worst hold slack, ideal clock (ns)     -0.011       +0.001       +0.009
standard cells                         52,776       52,378       50,223
tracks over derated capacity           23,550       8,516        12,247
edges over their raw track count       2            0            4
====================================== ============ ============ ============

After the strap fix the channels run at 75 to 100% of their raw tracks. On the
first placement a global route with a layer adjustment of 0.05 left no overflow,
and one with 0.15 left 1,912 edges above the derated capacity. Placement without
timing weights sends more wires through the channels (12,247 tracks over the
derated capacity, four edges over their raw tracks), which the router must take
at a lower adjustment in the channels.

Timing-driven global placement
------------------------------

With the present RTL the same flow missed by 101 ps at one output,
``dma_rx0_tdata[54]``. Timing-driven global placement had left the output inverter
and port buffer of that bit at y = 438 um, 300 um north of both the slice register
(y = 117 um) and the port (y = 137 um), and the repair after legalization could
only add repeaters along the detour (14 buffers, 528 ps). Global placement without
timing weights keeps such two-pin chains between their ends, and the repair after
legalization then closed every core_clk endpoint with 2,200 fewer cells, so the top
now places without timing weights (third column). The partition keeps them,
because it met with them.

Open
----

Two paths fail by 4.2 to 4.4 ns in the flow constraints: ``test_mode`` (an input on
``core_clk``) reaches ``apb_pready`` and ``apb_pslverr`` (outputs on ``apb_clk``
with 4.5 ns output delay) combinationally through the APB reset bypass, and the
1.0 ns maximum delay between the two clocks applies to them. They are a
constraint fault and do not exist in functional mode, where ``test_mode`` is held
at 0. The worst core_clk path now ends at the input slice of ``u_tx3``
(``g_pipe[7].u_in_slice.out_data[2]``, +0.044 ns), and ``dma_tx3_tready``, which
comes from ``rst_n`` through the reset logic, has +0.052 ns. Clock tree, routing
and sign-off were not run.
