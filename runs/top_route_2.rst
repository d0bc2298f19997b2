pie_top: detailed route, repair on extracted wires and GDS
==========================================================

The top was taken from its placement to GDS (``make gds-top``), with the clock tree of
``top_cts_1``, the global route of ``top_route_1``, detailed routing, a repair on the
extracted wires, fill, the final report and the merge with the partition's own GDS. From
synthesis to GDS the flow takes five and a half minutes on eight threads.

Router violations
-----------------

The first detailed route (``top_route_1``) stopped after five rounds with 227 violations
that the router could not move, almost all at fixed shapes:

================================================================ ===== ===================
cause                                                            count fix
================================================================ ===== ===================
core M6 straps ending 0.09 um from the west partitions' pin      111   partition grid halo
edge, against the wires leaving the M6 pins                            of 1.08 um at the
                                                                       pin edges
vias stacked inside the partition's obstruction where a strap    24    (same)
blocked an M6 pin's way out
west edge M4 pins beside the M2 to M5 vias of the first M5 strap 41    M5 straps offset
(x 0.24 um)                                                            2.7 um
others in the spine and strips                                   51    rerouted
================================================================ ===== ===================

The next route left three violations and 438 markers that the router does not count but
its checker does: the two key tables stood 0.02 um apart, and the receive copy's M4
supply pins came within spacing of the transmit copy's obstruction. The receive copy now
stands four sites further west (x 88.02 um), and M3 pins on the south edge move clear of
the M5 straps' vias (four pins, among them ``apb_paddr[0]``). The last route has no
violation and the checker finds no marker.

Repair on extracted wires
-------------------------

After detailed routing the hook extracts the wires, times both corners from that
extraction and repairs hold and setup. The global routes are then updated for the changed
nets and detailed routing runs again. In ``top_route_4`` it added 823 hold cells and took
the slow setup from -55.6 to -47 ps, in about a minute and a half::

  worst slack max -55.58
  worst slack min 4.54
  [INFO RSZ-0032] Inserted 823 hold buffers.
  [INFO DRT-0199]   Number of violations = 0.

The tvalid nets
---------------

Hold cells for the input slices went on each ``tvalid`` net between its port and its
first branch, where they also delayed the root gate enables, the BIST idle check and the
slices' load enables (two cells on ``trn_rx3_tvalid``, 100 ps; sign-off read -58 ps there).
The repairs now keep off those nets, and registers and clock gates that hang on the end of
such a net first get a buffer and a branch of their own, where hold cells may go. Keeping
only hold repair off them was not enough, since the setup repair adds hold cells too, and
without the branches two slice clock gates missed hold by 11 ps.

========================================= =========== =========== =========== ===========
figure                                    top_route_4 top_route_6 top_route_7 top_route_8
========================================= =========== =========== =========== ===========
netlist                                   c051940     c051940     c051940     92540e4
worst setup, slow, extracted (ns)         -0.047      -0.031      -0.022      -0.040
total negative slack, slow (ns)           -0.893      -0.225      -0.214      -0.129
worst hold, slow (ns)                     +0.022      -0.010      +0.025      +0.022
worst setup, fast (ns)                    +0.157      +0.124      +0.138      +0.167
worst hold, fast (ns)                     +0.008      -0.011      +0.009      +0.009
global route overflow (tracks)            3           not read    31          1
router violations                         0           0           0           0
hold cells                                10,573      not read    10,433      7,066
standard cells                            59,926      59,936      60,037      56,104
standard-cell area (um2)                  7,999       8,031       7,965       7,752
utilization (cells, taps, macros)         70%         not read    70%         69%
========================================= =========== =========== =========== ===========

The final database (``top_route_8``, the same flow on the present netlist) has 1,034 clock
buffers on core_clk and 28 on apb_clk, root gates with zero to three buffers ahead, 7,066
hold cells (135 at the tree, 6,340 at global route, 591 after routing), 802,416 um of wire
and 562,338 vias. ``top_route_3`` (netlist 3ec7c67) ended at -0.064 ns of setup and
-0.011 ns of hold at the slow corner, with two router violations at ``apb_paddr[0]``.

What still fails
----------------

Ten endpoints miss setup at the slow corner, all on port paths: four ``tready`` outputs,
which the core reset synchronizer drives through about 400 ps of buffered wire (-28 ps
at worst against the reference register of the flow's written constraints, -40 ps in the
report above), and the input slices' load enables and one root gate enable from
``tvalid`` (-12 ps at worst). Each stream's ``tvalid`` goes from its input port, with 400
or 500 ps of input delay, straight into that logic. The top's registers lie about 515 ps
into the tree, because they are balanced against the partitions' registers behind the
root gates, and 5% OCV on that depth costs each port path about 50 ps against the port's
reference register.

Sign-off
--------

``signoff run signoff/pie_top.toml --only slack,electrical,clocks`` on the final DEF of
``top_route_4`` and then of ``top_route_8``::

  top_route_4
  PASS  electrical   13 of 13 items passed, 468 s
  FAIL  slack        40 of 42 items passed, 470 s
        fail output_setup/func/SS: -0.039276 ns (at least 0), rst_n to dma_tx0_tready; 2 of 1471 endpoints miss, by 0.05096 ns in all
        fail setup/func/SS: -0.057941 ns (at least 0), trn_rx3_tvalid to g_pipe[3].u_root_gate.u_gate.u_icg/ENA; 116 of 21536 endpoints miss, by 1.494 ns in all
  PASS  clocks       16 of 16 items passed, 3108 s

  top_route_8
  PASS  electrical   13 of 13 items passed, 479 s
  FAIL  slack        40 of 42 items passed, 480 s
        fail output_setup/func/SS: -0.009498 ns (at least 0), rst_n to dma_tx1_tready; 1 of 1471 endpoints miss, by 0.009498 ns in all
        fail setup/func/SS: -0.022108 ns (at least 0), dma_tx2_tvalid to g_pipe[6].u_in_slice.spare_data[89]$_DFFE_PP_/D; 31 of 21536 endpoints miss, by 0.2066 ns in all
  PASS  clocks       16 of 16 items passed, 2739 s
  figures: period_ns=1 setup_slack_ns=-0.022108 hold_slack_ns=0.004974

================================== ============ ============
sign-off figure                    top_route_4  top_route_8
================================== ============ ============
setup slack, slow (ns)             -0.058       -0.022
setup slack, typical (ns)          +0.079       +0.104
setup slack, fast (ns)             +0.144       +0.165
hold slack, slow (ns)              +0.022       +0.021
hold slack, fast (ns)              +0.002       +0.005
shift mode setup, slow (ns)        +0.095       +0.075
core_clk latency, slow (ps)        515          489
clock skew, port skew (ps)         57, 33       58, 36
clock-pin slew, typical (ps)       26.0         26.4
================================== ============ ============

A setup margin of 10 ps in every repair (``top_route_9``) took the top to 72,000 cells at
global route, and the repair after routing left 2,658 router violations, so it was dropped.

Power grid and GDS
------------------

The final report now runs the drop analysis, with M8 and M9 given the extraction rules'
resistance. With the flow's default activity at the slow corner it reads 24.6 mV (3.9%) on
each rail, which is not the sign-off method and was not judged. The GDS holds the eight
partitions with their full layout; the key tables have no layout of their own and stay
empty, as the platform allows for its fake memories.

Not checked
-----------

Only the slack, electrical and clock checks of sign-off were run. Drop, DRC and LVS of the
top were not run.
