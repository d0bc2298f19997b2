pie_top: a clock trunk built by hand
====================================

The top's registers sat at a mean latency of about 600 ps at the slow corner, and with 5%
OCV on each side of it every stream input bit needed several hold cells. A trunk was
built by a script ahead of the tree builder: from the ``clk`` pin at mid height on the
west edge (a BUFx24 in the strip), east through the middle channel to a BUFx24 at the
spine centre, north and south to BUFx24s in the spine at the heights of the channels
between the two lower and the two upper rows, and from each to two BUFx16f taps beside
the root gates of one row, 95 um away. All eight paths to the root gates had the same
cells and lengths. Two ways of hanging the rest of the tree on it were tried.

Taps as the roots of the tree (``cts1``, ``cts2``)
--------------------------------------------------

Every sink went to the tap of its side and row, and the tree was built on the tap nets
(``-clk_nets``). The tree builder then built only the nets it was given: the nets behind
the top's 700 inferred clock gates got no tree (394 to 500 ps of slew at their registers).
With those nets listed too (718 nets), each was built and balanced alone, and the
registers behind the gates lay up to 370 ps from the partitions::

  worst slack max -366.00
  worst slack min -377.03

Trunk to the root gates only (``cts3``, ``r15``)
------------------------------------------------

The root gates went to the taps, the top's own sinks stayed on the pin's net, and the tree
builder balanced them against the partitions behind the trunk as before. It also put a
BUFx24 between the pin and the trunk and two inverters into the spine centre's net, and
the root gates' enable paths, now given less time, took up to four skew buffers each.

=============================================== ============== ============== ==============
figure (slow corner, placement estimates,       tree           trunk, same    trunk, whole
after the tree and its setup repair)            builder's      placement      flow
                                                (top_route_14) (cts3)         (r15)
=============================================== ============== ============== ==============
top registers, mean latency (ps)                602.9          567.5          615.4
partition clock pins, mean latency (ps)         421.8          410.7          406.4
partition clock pins, spread (ps)               361 to 489     337 to 467     380 to 449
skew buffers ahead of the root gates            not read       18             6
clock tree cells                                1,246          1,668          1,345
worst setup after the repair in the hook (ps)   not read       +39            +11
=============================================== ============== ============== ==============

In ``r15`` the trunk reached the taps at 346 ps (slow corner, late, placement estimate),
where the tree builder's own trunk had reached the root gates at 275 ps in ``top_route_14``
(extracted), because the long runs to the taps (43.6 fF on the south buffer) cost as much as
the stages they saved. On the same placement it took 35 ps off the registers'
mean latency, and in the whole flow, with the placement that the new grid gave, it added
12 ps. Either way it would change each port path's OCV by 2 to 4 ps, about a tenth of a
hold cell, while the top's latency stays set by the partitions' own insertion delay
(about 245 ps at the slow corner from their views) behind the trunk and the root gate.

The trunk was therefore not kept. The hold cells were cut at their own cause instead: the
hold repair now uses the library's hold buffers (run record ``top_route_15``).

Not run
-------

Full-load power, extracted latency and hold cell counts were not taken for the trunk, since
no layout with it went past global routing.
