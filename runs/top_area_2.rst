pie_top area recovery, top_area_2
=================================

The causes counted in run record ``top_area_1`` were attacked one class at a time on the top
of release 1.2, which is laid out around the ECO'd partition of release 1.1 from its own
synthesis (``flow/pie_top_r12``). Each layout below ran the whole top flow from the
synthesized netlist, at 4 threads, and was judged at global route and after detailed
routing. Cell counts are those of the routed database by origin (fill, taps and macros left
out), as in ``top_area_1``.

Runs
----

========= ================================================ ====== ====== ====== ====== ======
run       change against the run above it                  placed hold   setup  design logic
========= ================================================ ====== ====== ====== ====== ======
base      release 1.1's top (``top_route_24``)             57,132 9,303  7,160  5,082  31,003
expB      register policy free in synthesis, setup repair  51,942 6,006  6,968  5,984  28,510
          spending slack on area (global route)
E1        expB routed, hold margins as release 1.1         56,791 10,855 6,968  5,984  28,510
          (10 ps on global routes, 10 ps routed)
E2        hold margin 0 ps on global routes                56,522 10,586 6,968  5,984  28,510
E3        hold margin 20 ps on global routes               59,508 13,572 6,968  5,984  28,510
E5        10 ps on global routes, 3 ps routed              54,266 8,330  6,968  5,984  28,510
E4        0 ps on global routes, 3 ps routed               53,737 7,801  6,968  5,984  28,510
E6        E4 with the AOI and OAI gates of the smallest    51,055 5,784  7,387  5,577  27,478
          drives in synthesis
E8        E6 with the chains stitched again in the order   48,537 4,347  7,229  4,841  27,380
          of the built tree
C1        E6 with hold cells at each stream bit's split,   50,485 5,214  7,387  5,577  27,478
          the last hold check on sign-off's constraints
C2        C1 with the chains in tree order (the flow of    48,119 3,929  7,229  4,841  27,380
          release 1.2)
========= ================================================ ====== ====== ====== ====== ======

The setup column counts the buffers of setup repair, and the design column those of design
repair (slew, wire length and capacitance). The logic
column includes the inverters (10,168 in E4, 7,444 in E6, 7,426 in E8).

Synthesis
---------

Under the register policy ``keep`` every enable stays a multiplexer of its own ahead of its
register, as a plain synthesis would map it, and the slices' entry multiplexers become 2,591
AO331 and 2,020 AO32 cells. Under ``free`` the registers keep their names, bits and polarity,
but the enable merges into the data logic: 28,645 cells against 31,298. The platform bars
every cell of the smallest drives (``*xp*``), which leaves the library with only four
inverting AOI and OAI gates, so the inverter behind a flip-flop's inverted output stays even
where the logic after it could take the inversion. With the AOI and OAI gates of the smallest
drives freed for synthesis alone, the netlist has 27,788 cells and 7,509 inverters against
10,114. The router's repairs still keep to the platform's list. E6 routed with 0 violations
and no overflow.

Hold margins
------------

At sign-off the slice registers of release 1.1 held 20 to 45 ps more hold slack than their
requirement, a histogram of the 3,384 slice register inputs at the fast corner:

========== ==== ==== ==== ==== ==== ==== ==== ==== ====
slack, ps  5    10   15   20   25   30   35   40   45+
========== ==== ==== ==== ==== ==== ==== ==== ==== ====
inputs     17   147  316  682  536  524  598  349  215
========== ==== ==== ==== ==== ==== ==== ==== ==== ====

The hold repair on the global routes aims at 10 ps on placement estimates, the one after
routing at 10 ps again on the router's own extraction, and a last check adds one HB1 cell to
every register input under 10 ps on OpenROAD's extraction. A hold cell gives 15 to 40 ps at
the fast corner, so each pass that meets a margin by a few ps puts one more cell on the path.
Raising the first margin to 20 ps (E3) added cells, and lowering it to 0 ps (E2) changed
little while the routed repair kept 10 ps. With 0 ps on the global routes and 3 ps routed
(E4), 2,677 cells went in after routing against 5,384 in E2.

Scan chains
-----------

The chains are stitched by place after the first global placement, before any tree exists.
On E4's routed layout, 4,062 of the 9,292 shift paths between the top's flip-flops have both
flip-flops on one leaf buffer and none of them has a hold cell. The other 5,230 paths carry
all 1,836 hold cells on scan inputs, most where the two clock paths part three or more levels
above the leaves, or where one flip-flop is behind a clock gate and the other is not. The
clock tree stage now stitches each chain again in the order of the built tree
(``flow/scripts/scan_reorder.tcl``): depth first through the tree, flip-flops of one leaf
nearest first, and branches from the latest mean arrival to the earliest, so that a shift
path between branches is captured no later than it is launched. Each chain keeps its length
and its partitions, and only scan inputs and outputs of the top's own flip-flops are
reconnected. In E8, 8,286 shift paths share a leaf against 4,299, and the hold cells on scan
inputs fall from 1,836 to a few dozen.

Hold at the split of each stream bit
------------------------------------

In release 1.1, 4,157 of the input slices' 4,734 hold cells sat on the two branches of 1,137
input bits, and only 90 ahead of the split (``top_area_1``). Hold cells now go in first at
the net where each stream bit splits (``flow/scripts/top_hold_ports.tcl``), for the data,
user, keep and last bits of every stream input: in up to three rounds, the smallest hold
cell whose delay at the split covers the bit's largest need to 25 ps on the global routes,
at the loads' centroid, with the wires estimated again after each round. A cell that leaves
a load under 100 ps of setup is made smaller or taken out. The repair then pads what is
left.

A first form padded each bit by the least need of its loads and took every input port. It
added cells: the port list held ``clk``, whose only load is the root of the tree, and a cell
there delays every register against port budgets fixed when the tree was built (the repair
after it started at -115.2 ps against -69.2 ps), and the least need is that of the
``out_data`` branch, about 25 ps under that of ``spare_data``. On E4's tree:

========================================== ===== ====== ====== ====== =====
run                                        hold  placed setup  hold
                                                        (slow) (fast)
========================================== ===== ====== ====== ====== =====
E4                                         7,801 53,737 +7.9   +5.1
first form                                 9,831 55,767 -15.0  +4.3
stream bits at the split, 25 ps            6,888 52,824 +9.5   +6.2
========================================== ===== ====== ====== ====== =====

Slack here is that of the flow's final timing reports, in ps.

Attempts not taken
------------------

- Clock latency ahead of the tree. The partitions' pins are clocked about 250 ps before the
  top's registers once the tree is built, so a first run gave the registers that latency
  before the tree and the partitions' pins none. The ideal latency does not reach the input
  delays, so every input path asked for 270 ps of hold (10,675 hold cells after placement),
  and the pin latencies held on after the tree (root gate enables at -295 ps). The setup
  failures ahead of the tree come from the reset paths in any case (``top_area_1``).
- Slice registers beside the partitions' stream pins (placement regions in the spine). The
  long wires then run between each slice and its port. Design repair fell from 5,984 to
  3,801 buffers and hold from 5,124 to 4,132 cells at global route, but setup repair added
  1,234 buffers and global route ended at -14.8 ps, on the slices' load enables from the
  partition's ``in_tready`` (a chain of eight buffers to 418 loads).
- Reset and enable fan-out. The flow's constraints bound ``rst_n`` to every register by
  1,000 ps, which also times the reset bypass that is open only in test mode, where sign-off
  bounds it by 5,000 ps, and setup repair after placement, once resizing leaves endpoints
  failing, runs one buffering pass over the whole design. That pass put the 2,545 buffers on
  nets from slices to ports, which held up to 392 ps of slack. With the bound as sign-off
  sets it, a planned buffer tree on the core reset and a resizing pass first, setup repair
  after placement inserted no buffer and the routed top held 51,611 cells against E4's
  53,737, but setup ended at -0.3 ps, so it was not taken.

Timing
------

Each candidate was judged by the sign-off command's slack and electrical checks alone
(``--only slack,electrical``) on its final layout, with a configuration that differs from
``pie_top-r12`` only in the layout it reads. Slack in ns, worst over the corners:

========= ======= ======= ============ =========== ==========
run       setup   hold    shift setup  electrical  placed
========= ======= ======= ============ =========== ==========
base      +0.0052 +0.0017 +0.2115      13 of 13    57,132
E4        +0.0077 +0.0043 +0.1873      13 of 13    53,737
E6        +0.0086 +0.0010 not read     13 of 13    51,055
E8, 6 ps  +0.0006 +0.0012 +0.1306      13 of 13    48,539
C1        +0.0214 +0.0060 +0.1967      13 of 13    50,485
C2        +0.0442 +0.0081 +0.1367      13 of 13    48,119
========= ======= ======= ============ =========== ==========

The row E8, 6 ps is E8's flow built again at 8 threads with the last check at 6 ps. E6 and
E8 missed release 1.1's hold, on stream input paths that the flow's last check read
3 to 5 ps better than sign-off did. That check read the flow's constraints, in which
``scan_en`` and ``test_mode`` are free, and found another register of mean clock arrival for
the port budgets. It now reads sign-off's constraints of both modes, checks scan inputs too
and keeps 6 ps, and C1 and C2 meet hold with 4 to 6 ps more. In shift mode the worst setup
path is the test bypass of ``presetn`` to the APB outputs, bounded by 5 ns, which varies
from layout to layout by tens of ps and stays over 0.13 ns. C2 also passed the sign-off
command's ``equiv`` and ``rtl`` checks (70 s and 100 s), and the scan flush check of E8's
netlist (the same chain order) shifted every bit of the five chains without a wrong bit.

The flow of C2 is that of release 1.2 (run record ``release_1_2``).

Left
----

The target of 45,000 placed cells is missed. The largest class left is setup repair after
placement (7,229 cells), which once endpoints still fail after resizing buffers paths over
the whole design, most of which had slack (``top_area_1``). The reset paths that set it off
are timed in the flow by a 1,000 ps bound through the test bypass, which sign-off bounds by
5,000 ps in shift mode. Taking that bound and a planned reset tree removed the pass after
placement, but the layouts then ended below release 1.1's setup, and the next failing path
was a root gate's enable from the BIST controller. Design repair (4,841) and the port
buffers (2,844) follow from the long stream and descriptor wires.
