pie_pipe: clock tree, routing, GDS and views
============================================

The partition was taken from its placement to GDS at the slow and fast corners (``make
route-pipe``, ``make gds-pipe``, ``make views``). The tree is built on M5 wire resistance
with a skew bound of 30 ps, through the unit gates and the inferred gates below them. The
two context macros leave their clock net while it is built. Setup and hold are then
repaired in the clock tree hook, after the flow constraints are read again so that the
port budgets count from the built tree, and once more after global routing. Each stage
writes its database and DEF, and the final report is read one corner per run from the
extracted wires. The views were written from the final database, one corner per run,
from the view constraints without a driving cell.

Macro clock pins
----------------

In the first route each macro's clock pin was put back on the leaf of the nearest
register that had shared its net. A macro clock pin loads a leaf like fifty registers
(25 fF), and the sign-off clock check failed on those two leaves::

  FAIL  clocks       8 of 10 items passed, 542 s
        fail slew/func/TT: 92.745 ps (at most 60), u_context.g_march[1].u_march.compare$_SDFF_PP0_/CLK; 24 of 5914 pins over

Each macro now gets a buffer of its own beside its clock pin, of the size of the trunk
buffer above, fed from the branch of that register's leaf. The macros' clock arrives at
161 to 190 ps at the typical corner, against 159 to 189 ps at the register beside them,
with a slew of 17 ps.

Global route and hold margin
----------------------------

With the macro buffers one global-route edge near the macros' pin side stayed one track
over the derated capacity at a placement density of 0.66 (tightest area 111%). Trial runs
to global route at 0.62 and 0.60 left none, and 0.60 (tightest area 94%) was kept. The
fast-corner hold slack came out at 7.5 ps in sign-off with a repair margin of 10 ps, which
leaves little for flat timing at the top. A margin of 20 ps took 5,131 hold buffers in
place of 1,863 and cost 31 ps of setup, and 15 ps was kept (2,842 hold buffers).

=================================== ========= ========= ========= ========= =========
figure                              first     macro     density   hold      margin
                                    route     buffers   0.60      margin 15 20 (trial)
=================================== ========= ========= ========= ========= =========
setup slack, slow, final (ns)       +0.058    +0.026    +0.030    +0.047    +0.016
hold slack, fast, final (ns)        +0.008    +0.009    +0.009    +0.012    +0.017
global-route overflow (derated)     0         1         0         0         0
router violations                   0         0         0         0         0
standard cells                      24,896    24,671    24,388    25,360    27,652
standard-cell area (um2)            4,152     4,129     4,128     4,209     4,387
utilization (cells, taps, RAMs)     58.6%                           59.2%
clock-pin slew, typical (ps)        92.7                            24.7
=================================== ========= ========= ========= ========= =========

Final run
---------

The tree has 977 buffers, a latency of 270 to 286 ps and 15.5 ps of skew at the slow
corner. The repair after the tree took setup from -70 ps to +14 ps and hold from -35 ps
(mostly shift paths between chain neighbours on different gated branches) to +15 ps, with
2,316 hold buffers. Global routing started with 451 tracks over capacity and ended with
none, and its repair added 526 hold buffers at +41 ps of setup. Detailed routing went from
2,278 violations to none in six passes (134,512 um of wire, 250,254 vias). SLVT cells are 1.6%
of the total. The whole flow from the netlist to GDS and views takes 2.5 minutes on eight
threads.

A sign-off run of the slack, electrical and clock checks passed (10.5 minutes)::

  PASS  electrical   13 of 13 items passed, 280 s
  PASS  slack        36 of 36 items passed, 280 s
  PASS  clocks       10 of 10 items passed, 628 s
  figures: period_ns=1 setup_slack_ns=0.057526 hold_slack_ns=0.012445

It reads a clock latency of 253 ps (slow), 15 ps of skew, 8.9 ps of port skew and 24.7 ps
of clock-pin slew at the typical corner. Paths that touch the macros are estimates, since
their views are typical only.

Not checked
-----------

Only the slack, electrical and clock checks of sign-off were run. The flow's own static
drop estimate, with its default activity, read 5.8 mV (0.9% of 0.63 V) against the
partition's budget of 0.5%. It is not the sign-off method, and the drop was not judged.
Scan chains were not simulated on the routed netlist.
