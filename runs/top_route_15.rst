pie_top: hold buffers, the M8 and M9 mesh and slew after routing
================================================================

The final top of the first full pass (``top_route_14``, sign-off ``signoff_top_3``) missed
static IR drop on VSS (2.23% against the top's 1.9%) and the slew limit on two ``dma_rx0``
output nets (0.41 and 0.36 ns against 0.32 ns), and it held 13,935 hold cells. Six layouts
followed from the same netlist and partition views (``top_route_15`` to ``top_route_20``),
each judged by the sign-off command run on it alone (``--only``, runs ``signoff_top_4`` to
``signoff_top_8``).

Hold cells
----------

9,046 of the 13,935 hold cells sat on paths from input ports, about five BUFx2 on each
stream bit, because the port budgets count from the registers' mean clock arrival (about
580 ps at the slow corner), and 5% OCV on each side of it asks for 50 to 60 ps of data delay
at the fast corner (``top_route_14``, fast corner)::

   0.0  290.8  clock core_clk (mean arrival at the reference register, early)
  11.8  303.1 v hold20180/Y (BUFx2_ASAP7_75t_R)
  ...          eight BUFx2 and an HB1xp67 in all
        399.5  data arrival time
        357.3  data required time (capture register 344.3, late)
          42.2 slack (MET)

A hand-built clock trunk would have changed that delay by 2 to 4 ps (``top_cts_2``). The
hold repair now uses the library's hold buffers (HB1xp67 to HB4xp67), which give more delay
for their area than a BUFx2 and are kept out of every other repair, and the repair after
routing, on extracted wires, keeps 3 ps of margin in place of 10. At global routing the
repair put 5,413 cells where it had put 13,066 (``top_route_15``).

Supply mesh
-----------

The drop map of ``signoff_top_3`` showed the drop rising along the west strip to a peak at
each channel mouth: on the strip's own M5 strap 3.4 mV at y = 120 um and 13.3 mV at the
channel 1 mouth, with VDD lower there. Three parts added up at a mouth. The strip's inner
cells lay 4.5 um of M1 rail from the strip's only M5 pair (x = 2.7 um), since the partition
grid's halo cuts the next one (``top_route_18``, row y = 157.14: 12.0 mV on the strap and
16.3 mV at x = 7.18 um). The mouth's current reached M8 only through the strip's M7 strap
(0.544 um wide, about 0.4 ohm a square in the extraction rules), up to 25 um, because the
M8 straps stood in bundles of five under each rail's bump rows. And the west strip lies
30 um from the nearest VSS bump column (x = 42 um), as the east strip does from a VDD one,
which is why VDD peaked on the east side.

Drop at full load, worst in each strip and passage (mV; the limit is 13.3 mV, 1.9%):

============ ===================================== ========= ========= ========= ========= ========= ======
layout       grid change                           bottom    channel 1 channel 2 channel 3 top       worst
============ ===================================== ========= ========= ========= ========= ========= ======
**VSS**      **west strip**
top_route_14 bundles of five under the bumps       10.6      15.6      14.6      13.9      3.4       2.23%
top_route_17 a passage takes the other rail's      7.7       12.8      15.0      16.8      3.6       2.40%
             nearest bundle strap
top_route_18 each rail's nearest strap moves to    8.1       16.3      14.2      13.5      3.5       2.33%
             the passage's middle
top_route_19 the two rails' straps alternate       8.6       14.7      14.8      15.2      5.0       2.17%
             every 5 um on M8 and M9
top_route_20 and an M5 pair at the strip's inner   6.7       9.4       10.1      10.2      3.9       1.45%
             edge
**VDD**      **east strip**
top_route_14                                       5.1       11.0      9.7       11.5      6.2       1.64%
top_route_17                                       5.9       10.8      9.5       8.7       4.6       1.54%
top_route_18                                       5.7       9.1       9.2       9.5       4.7       1.47%
top_route_19                                       6.6       10.6      10.7      10.2      5.8       1.80%
top_route_20                                       6.3       9.2       9.6       9.6       6.0       1.59%
============ ===================================== ========= ========= ========= ========= ========= ======

``top_route_16`` gave each passage under one rail's bundle the other rail's nearest bundle
strap and added an M9 strap of the far rail over each edge strip. The bottom margin's swap
cut the VDD M9 straps short of the first bump row, which sign-off refused (``power.sources:
['M9', 17, 6] lies on no wire of VDD``), so ``top_route_17`` kept the outermost strap of each
rail. A strap taken from one rail hurt it as much as it helped the other (channel 3 rose by
2.9 mV on VSS), and moving straps within the bundles (``top_route_18``) left the upper half
of each mouth as far from a strap. With both rails' M8 and M9 straps alternating every 5 um
(``top_route_19``), every point lies within 5 um of a strap of each rail on both layers, but
the west mouths stayed at 14.7 to 15.2 mV, now on VDD too (12.6 mV), so the rest was local.
The M5 pair at the west strip's inner edge (``top_route_20``) took 5 mV off every west mouth
on both rails and brought the worst point of VSS to the strip's outer edge (0.432, 450.36)
at 10.2 mV and that of VDD into the spine, at a clock buffer (80.0, 244.35), at 11.1 mV. The
pair routed without a router violation. The derivation of the pitches is in the plan,
section Routing and power.

Slew after routing
------------------

Both slow nets of ``top_route_14`` ran round the channel 1 mouth to their port buffers at
the east edge. The flow's repair now keeps slew and load 10% inside their limits, and the
stage after detailed routing reads the extracted wires, puts a buffer halfway along every
net whose slew passes 80% of its limit, and routes the changed nets again. The flow's own
repair was tried there first (``top_route_15``), at 20% margins, in the global-route hook
too: it also buffers nets over the partitions against coupling, which no limit asks for
(8,848 buffers at global routing and 457 after routing), and the router then left 72
violations in the east strip beside channel 1, where extraction refused the layout
(``RCX-0577: 39 faults of the layout``). That repair was taken out of both places. From
``top_route_16`` on, no net passed 80% of its limit after routing, and sign-off's electrical
check passes (13 of 13).

Results
-------

========================================== ============= ============= =============
figure                                     top_route_14  top_route_18  top_route_20
========================================== ============= ============= =============
placed cells (sign-off's count)            61,608        56,909        55,187
hold cells                                 13,935        7,678         7,358
cell area (um2)                            8,060.2       7,566.0       7,609.3
slow setup, flow's report (ns)             +0.014        +0.013        +0.008
fast hold, flow's report (ns)              +0.007        +0.007        +0.005
router violations                          0             0             0
nets over the slew limit (sign-off)        2             0             not run
IR drop at full load, VDD and VSS          1.64%, 2.23%  1.47%, 2.33%  1.59%, 1.45%
power in the IR check (mW)                 222           219           220
========================================== ============= ============= =============

Hold at sign-off
----------------

``top_route_21`` is ``top_route_20`` with the bump pins found on the alternating straps (the
netlist is the same file). Its whole sign-off run (``signoff_top_9``, stopped after 25 of its
checks) failed hold at the fast corner by 1 ps on two port paths, and could not judge power
and IR drop, since the partition's own report had been emptied by a stopped run of its own::

  fail hold/func/FF: -0.000969 ns (at least 0), trn_rx2_tdata[14] to
       g_pipe[2].u_in_slice.out_data[14]$_DFFE_PP_/D; 2 of 21625 endpoints miss

The flow read the same path at +14.0 ps from its own extraction: its capture clock came
25 ps earlier and the data 10 ps earlier than sign-off's, and sign-off's extraction gave
the clock nets about 9% more load (30.5 against 28.0 fF on ``clkbuf_1_0_0_clk``). The repair
after routing kept 10 ps of hold margin again in ``top_route_22``, as up to
``top_route_14``, but it saw that path above 10 ps, and sign-off's run on it
(``signoff_top_10``, stopped after 20 checks) still failed the same path by 1.5 ps on three
endpoints. Only 189 register inputs read under 20 ps of hold in the flow at the fast
corner, so the stage after routing now gives each register input under 20 ps, with 100 ps
of setup to spare, one more hold buffer (an HB1xp67, about 18 ps at the fast corner):
55 inputs in ``top_route_23``. Its whole sign-off run (``signoff_top_11``) still failed hold
by 0.38 ps on one of the three endpoints, which got no buffer: the stage times the nets
that it changes from estimates before they are routed again, and only the final
extraction reads that input at 14.4 ps. An ECO stage on the final routed database, which
reads the final extraction, is the next step.
