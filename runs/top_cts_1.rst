pie_top: clock tree against the partitions' insertion delay
============================================================

The top's tree was built from its placement with the routed partition's views. Each
root gate was first placed in the spine beside its partition's clock pin (x 79.056 um west,
129.924 um east, at the pin's row), the two key tables left their clock net while the tree
was built and went back on it beside their nearest register, and the repair in the clock
tree hook read the flow constraints again after the tree. The tree builder balances the
partitions' registers through the root gates, using the insertion delay that the views
carry (about 245 to 260 ps at the slow corner), so the top's own registers come out a
gate and a partition's insertion later than the gates.

Root gate enables
-----------------

With the wrapper's ICGx1 the gate alone took about 90 ps to the partition's pin, and the
top's registers sat at 615 ps at the slow corner. Each gate's enable takes its stream's
``tvalid`` straight from the input port, whose delay counts from that 615 ps, while the gate
captures at about 285 ps::

  Startpoint: dma_tx0_tvalid (input port clocked by core_clk)
  Endpoint: g_pipe[4].u_root_gate.u_gate.u_icg
                      662.1  662.1   clock network delay (propagated)
                      500.0 1162.1 ^ input external delay
                      285.1 1285.1   clock network delay (propagated)
                            -102.3   slack (VIOLATED)

Two changes followed. The root gates are ICGx4 in the layout (the same function and test
enable), which took 108 ps off the whole tree. After the tree, buffers go in front of a
gate's clock pin while its enable is worse than the paths out of its partition, which pay
the same delay (at most four BUFx4, about 30 ps each). Paths into the partitions lose it
from their hold margin and get hold cells.

========================================= ========== ========== ==========
figure (slow corner unless named)         ICGx1      ICGx4      ICGx4 and
                                                                skew buffers
========================================= ========== ========== ==========
top registers, mean latency (ps)          615        508        507
partition clock pins, mean latency (ps)   377        282        402
worst root gate enable before repair (ns) -0.121     -0.106     -0.037
worst setup after repair (ns)             -0.102     not run    -0.015
total negative slack after repair (ns)    -2.372     not run    -0.148
hold after repair, both corners (ns)      +0.010     not run    +0.010
hold buffers added                        8,405      not run    9,528
standard cells                            55,349     not run    56,198
========================================= ========== ========== ==========

The apb_clk domain (218 registers) got its own tree of 37 to 54 buffers with 3 to 5 ps of
skew, so no buffer had to be added by hand. The key tables' clock pins each got a BUFx12f
beside the pin, fed from the branch of the nearest arbiter register.

Hold at the ports
-----------------

The port budgets count from the mean arrival at the top's registers, which lies half a
nanosecond into the tree, so 5% OCV on each side of it costs about 50 ps at the slow corner
and 30 ps at the fast one on every port path. Each stream input bit then needs two or
three hold cells. Hold was therefore left to the global route stage from ``top_route_2`` on.

Not checked
-----------

The trunk is the tree builder's own: it enters through channel 2 to a buffer at the spine
edge and splits north and south along the spine. No hand-built trunk was tried.
