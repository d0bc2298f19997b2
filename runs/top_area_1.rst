pie_top added cells, top_area_1
===============================

The routed top of release 1.1 (``top_route_24``, commit 46d380b) holds 57,132 placed cells
against the plan's estimate of 17,000. Its synthesized logic is 31,003 cells, and the flow
adds 26,129: 9,303 hold cells, 12,242 repair buffers, 416 cells of rebuilt logic, 2,787 port
buffers and 1,381 clock tree cells. This record counts each class by where it sits and by the
limit or path that asked for it. All figures come from the release 1.1 build (``build/``,
commit 46d380b) by the commands under Method.

Origin and stage
----------------

Cells are counted by instance-name prefix in each stage's DEF (``pie_top/place/*.def``, and
``eco/pie_top/final/pie_top.def`` for the final layout). Fill cells and macros are left out.

=========================== ============ ======== ========== ============ ========
origin                      global place placed   clock tree global route final
=========================== ============ ======== ========== ============ ========
hold, placement to routing  0            29       232        6,258        9,199
hold, sign-off reading      0            0        0          0            55
hold, routed check          0            0        0          0            49
setup repair (rebuffer)     0            7,834    7,160      7,160        7,160
design repair, slew         0            4,609    4,274      4,272        4,272
design repair, wire length  0            901      795        795          795
design repair, capacitance  0            16       15         15           15
rebuilt logic (remap)       0            411      411        416          416
input port buffers          1,747        1,734    1,730      1,730        1,730
output port buffers         1,470        1,348    1,057      1,057        1,057
clock tree                  0            0        1,381      1,381        1,381
synthesized logic           31,298       31,005   31,005     31,003       31,003
placed cells                34,515       47,887   48,060     54,087       57,132
=========================== ============ ======== ========== ============ ========

The counts by prefix agree with the plan's table (Cells) once
two cases are known. Its counter has no pattern for ``max_cap``, so the 15 capacitance
buffers stand in its synthesized logic (31,003 + 15 = 31,018). Its repair row of 12,643 is
the 7,160 setup buffers, 4,272 slew buffers, 795 wire-length buffers and 416 rebuilt cells.

The hold cells came in at every stage: 29 after placement, 203 in the clock-tree hook, 6,026
on the global routes (139 in the setup call, 5,887 in the hold call), 2,941 on the extracted
wires, and then the 55 and 49 single HB1 cells of the routing stage. Setup repair after
placement inserted 8,172 buffers and removed 673 (its log). The clock-tree hook removed 1,225
of the setup buffers, 442 design-repair buffers and 291 output port buffers, and added 551
setup buffers. Global routing and the routed repair added no setup or slew buffer.

Hold cells
----------

A hold cell is grouped by the pins that its chain feeds and the start points of the cone
ahead of it. The timing columns come from ``scripts/hold_budget.tcl``, which loads the sign-off
run's layout, fast-corner extraction and its own copies of the register libraries, sources
``constraints/pie_top_func.sdc`` with the tree built and times the worst hold path through
each of the 6,068 pins that a chain feeds. Input ports count from
``g_pipe[0].u_out_slice.out_data[57]`` (early 295.5 ps, late 345.1 ps), as in the sign-off run.

================================= ===== ========= ===== ===== ===== ===== =====
group                             cells endpoints HB1   HB2   HB3   HB4   other
================================= ===== ========= ===== ===== ===== ===== =====
input slices (port to register)   4,734 2,821     683   760   1,799 1,278 214
from partitions (pin to register) 787   415       680   78    9     0     20
key table inputs                  555   299       210   83    147   35    80
APB                               2     2         2     0     0     0     0
scan shift (SI pins)              3,146 2,469     2,735 117   176   102   16
the rest                          79    80        60    6     7     0     6
all                               9,303 6,086     4,370 1,044 2,138 1,415 336
================================= ===== ========= ===== ===== ===== ===== =====

No hold cell sits on a path from a top register to a partition input pin. The 336 others are
hold cells sized to BUFx2 or BUFx4 by the repair.

Mean over the endpoints of each group at the fast corner (ps). On a path from a port the
launch clock is the budget's reference register (core or APB clock), and otherwise it is the
clock pin of the start register or partition:

================================ ============= =============== ========= ===== ==========
figure                           input slices  from partitions key table APB   scan shift
================================ ============= =============== ========= ===== ==========
launch clock, early              295.5         209.5           292.9     168.5 295.6
same without the 5% derate       311.0         220.5           308.3     177.4 311.1
endpoint clock, late             349.7         346.0           340.9     193.8 344.6
same without the 5% derate       333.0         329.5           324.7     184.6 328.2
uncertainty                      8.0           8.0             8.0       8.0   8.0
hold time                        2.9           4.4             49.9      7.8   6.6
reconvergence credit             0.2           10.3            19.7      9.4   35.6
data delay needed                64.8          138.7           86.2      31.7  28.0
of it from the two derates       32.2          27.5            31.7      18.1  32.0
hold cell delay on the path      53.7          30.4            43.2      15.5  22.6
slack                            28.5          43.0            37.2      36.4  28.9
================================ ============= =============== ========= ===== ==========

For a partition the data delay needed counts from its clock pin, so the view's own clock to
output delay pays most of it. The hold cells' delay at the fast corner on these paths (mean,
least and most, ps) is HB1 15.1 (10.8 to 33.7, 4,649 cells on paths), HB2 24.2 (17.6 to 43.3,
1,122), HB3 32.2 (24.1 to 52.1, 2,273) and HB4 40.0 (33.0 to 57.2, 1,471).

An input slice pays the budget twice. The port buffer's net splits to ``spare_data`` and,
through the entry multiplexer, to ``out_data`` (``pie_axis_slice``), and nearly every hold
cell sits after the split:

=============================================== =====
input slice hold cells                          cells
=============================================== =====
on the ``spare_data`` branch                    2,440
on the ``out_data`` branch                      2,204
ahead of the split, shared by both registers    90
input bits with hold cells                      1,538
bits with cells on both branches                1,137
cells on both branches of those bits            4,157
=============================================== =====

Repair buffers
--------------

A repair buffer is traced back through buffers to the driver of its net and forward to the
net's loads. The class is the driver's and the loads' block; a net of 32 loads or more is a
fan-out net. Design repair ran with ``-slew_margin 10 -cap_margin 10`` against the Liberty
limits (320 ps transition, 319.8 ps on the partition's pins, 92.16 fF on BUFx2 and on the
partition's pins),
so it aimed at 288 ps and 82.9 fF. The step is the origin prefix; the setup buffers split
into 6,609 from the repair after placement and 551 from the clock-tree hook.

========================= ===== ====== ====== ==== ====== =====
net class                 nets  slew   length cap  setup  all
========================= ===== ====== ====== ==== ====== =====
port to slice             535   1      153    0    898    1,052
slice to partition pin    961   966    273    0    1,255  2,494
partition pin to slice    463   208    40     0    493    741
slice to port             1,336 0      14     0    2,545  2,559
slice load enables        110   432    5      9    347    793
scan enable, test mode    2     578    0      0    253    831
other fan-out over 32     53    61     0      0    47     108
descriptor fan-out        272   1,560  10     0    550    2,120
key table read data       3     0      0      0    3      3
slice logic               294   206    221    1    339    767
the rest                  327   260    79     5    430    774
all                       4,356 4,272  795    15   7,160  12,242
========================= ===== ====== ====== ==== ====== =====

No buffer came from fan-out repair or from the slew repair on the extracted wires (0 nets).
Wires of the buffered nets in the routed DEF, mean per net (half perimeter of the routed box
and routed length in um, share of the routed length by layer in %):

========================= ===== ====== ====== == == == == == ==
net class                 loads extent routed M2 M3 M4 M5 M6 M7
========================= ===== ====== ====== == == == == == ==
port to slice             2     98.9   113.4  13 8  32 12 30 5
slice to partition pin    1     100.8  128.0  19 10 23 16 20 12
partition pin to slice    2     88.9   90.6   5  17 20 29 14 15
slice to port             1     101.6  107.7  25 9  35 9  21 2
slice load enables        145   69.5   209.5  15 32 19 13 11 10
scan enable, test mode    5,009 430.9  6842.1 22 45 15 10 4  5
other fan-out over 32     40    34.6   54.8   17 42 17 12 9  3
descriptor fan-out        4     410.0  424.8  1  26 2  37 2  32
key table read data       3     83.0   84.9   3  4  10 32 11 40
slice logic               3     118.8  131.4  11 21 16 26 12 15
the rest                  6     114.5  124.8  5  27 9  33 8  18
========================= ===== ====== ====== == == == == == ==

Setup ahead of the tree
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/ideal_setup.tcl`` times the placed layout that setup repair started from
(``3_5_place_dp``) with the flow's constraints, placement estimates and slow libraries. It
reads -986.7 ps against the log's -986.576 ps, with 2,686 failing endpoints against 2,683.
The worst path of each endpoint starts at:

============================================== ========= ============= ===== ======
start point                                    endpoints failing paths worst median
============================================== ========= ============= ===== ======
``rst_n``                                      2,393     2,437         -987  -231
``u_core_reset.g_registered.settled``          8         2,353         -587  -369
``dma_rx0_tready``                             94        94            -170  -141
``trn_tx2_tready``                             78        78            -19   -6
``dma_rx1_tready``                             59        59            -12   -7
``g_pipe[*].u_in_slice.spare_valid``           47        59            -71   -56
``presetn``                                    2         2             -120  -118
``u_core_reset.retimed``                       2         2             -49   -46
``g_pipe[*].u_in_slice.out_data[*]``           2         2             -222  -116
``u_tx3/scan_out[*]``                          1         1             -51   -51
============================================== ========= ============= ===== ======

Flip-flops and inverters
------------------------

Counted on the synthesized netlist (``pie_top/synth/pie_top.v``) and the final one, through
buffers, with scan inputs left out:

======================================================= =========== =====
flip-flops                                              synthesized final
======================================================= =========== =====
flip-flops                                              9,301       9,301
QN used without an inverter                             600         599
QN through an inverter                                  8,701       8,702
of these, QN also to other gates                        3,639       3,643
inverter drives a port                                  942         942
inverter drives a port and logic                        490         490
inverter drives a partition pin                         2,636       2,624
inverter drives a partition pin and logic               85          85
inverter drives a flip-flop                             313         313
inverter drives a flip-flop and logic                   147         147
of the last six, D from a gate of its own               3,280       3,278
inverter drives logic only                              4,088       4,101
inverters behind flip-flops                             8,702       8,713
======================================================= =========== =====

Synthesis leaves 9,804 inverters, 8,702 of them behind a flip-flop's QN.

Causes
------

The hold cells follow from the port budgets. An input port's hold counts from the reference
register's early arrival (295.5 ps) while a slice register is captured at its own late
arrival (349.7 ps on average), so 64.8 ps of data delay is needed, 32.2 ps of it from the two
5% derates. The input slices need 4,734 cells for this, and 4,157 of them sit on the two
branches of 1,137 input bits, which pay the budget once for ``spare_data`` and again for
``out_data``. Only 90 cells sit ahead of the split. The shift paths add 3,146 cells on 2,469
scan inputs. Each runs from a QN straight to the next register's scan input and needs 28.0 ps
of data delay on average. The key table adds 555 cells for its 50 ps hold time, and the paths
out of the partitions add 787. The timed endpoints hold 28 to 43 ps of slack on average
against the repair's margin of 10 ps. The repair ran on placement estimates, and each cell
adds 15 to 40 ps.

The buffers of setup repair after placement were not asked for by the partitions' outputs.
Ahead of the tree, 2,393 failing endpoints have their worst path from ``rst_n`` and a further
2,353 paths start at the core reset synchronizer. The flow's constraints leave ``test_mode``
free, so ``rst_n`` passes the synchronizer's bypass under the 1,000 ps bound, and the
synchronous reset enters the entry multiplexer of every slice register through the load
enables. Only 231 endpoints fail from the tready ports, and one from a partition pin. The
final setup buffers sit mostly on the streams' own nets. The nets from a slice to a port hold
2,545 of them, from a slice to a partition pin 1,255 and from a port to a slice 898. Ahead of
the repair only 2 output ports fail, where the slice-to-port nets end, so why the repair
buffered those nets is not settled.

Design repair is led by three kinds of net. The descriptor fan-out takes 1,560 slew buffers
on 272 nets that span 410 um, mostly on M3, M5 and M7. The slice-to-partition wires take 966.
The scan enable and test mode nets take 578, with 5,009 loads and 6.8 mm of wire each on
average. The synthesized
flip-flops add their own cells. Of the 8,701 flip-flops behind an inverter, 4,088 drive only
logic, which could take the inverted output. Another 3,280 drive a port, a partition pin or
a flip-flop and get D from a gate of their own, which could take the inversion instead.

Method
------

Run from the repository root on the release 1.1 build::

  python3 scripts/area_causes.py build --endpoints hold_pins.tsv
  BUILD=build ENDPOINTS=hold_pins.tsv OUT=hold_budget.tsv \
    openroad -no_splash -no_init -threads 4 -exit scripts/hold_budget.tcl
  BUILD=build OUT=ideal_setup.tsv $OPENROAD_EXE -no_splash -no_init -threads 4 -exit scripts/ideal_setup.tcl
  python3 scripts/area_causes.py build --hold-timing hold_budget.tsv --ideal-setup ideal_setup.tsv

``ideal_setup.tcl`` runs in the router (``OPENROAD_EXE``, see ``tools/README.rst``), because
the flow's stage databases are of a newer schema than OpenROAD reads. The hold script takes
about 4 minutes, the setup script about 1 minute and the counter about 30 s. Each script stops with a message and exit code 1
on a missing input. This was checked on a missing build folder, an empty one and a missing
environment variable.

Not checked
-----------

- Why setup repair after placement put most of its 6,609 surviving buffers on the streams'
  data nets. The resizer's steps were not traced.
- The hold cells removed by a shared chain ahead of each input bit's split were not counted
  by a repair. Only the cells on both branches were counted.
- The hold budget at the slow corner and in shift mode. Only the functional fast corner was
  timed, and 4 of the 6,072 chain pins have no constrained hold path there.
- Whether the inverting gates that could take a flip-flop's inversion exist in the library
  for every case. Only the structure was counted.
