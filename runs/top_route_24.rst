pie_top hold after routing, top_route_24
========================================

``top_route_23`` missed hold at sign-off by 0.38 ps on one input-port path
(``trn_rx2_tdata[14]`` to ``g_pipe[2].u_in_slice.out_data[14]``) that the flow's final
report read at +14.4 ps. The gap was traced on that layout by timing the one endpoint
with each input of the sign-off run swapped in turn, all at the fast corner:

=============================================== ================== =========
extraction, constraints, corners loaded         reference register hold (ps)
=============================================== ================== =========
flow's extraction, constraints read again, fast fan-out register   +14.7
sign-off's extraction (same file), same, fast   fan-out register   -1.1
sign-off's extraction, same, slow and fast      slice register     -0.5
sign-off's extraction, stage constraints, both  found at the tree  +8.6
sign-off run itself                             counter register   -0.38
=============================================== ================== =========

Two causes add up.

- The router's own extraction gives the clock nets less delay than OpenROAD's extractor
  with the same rules file, which the sign-off run uses. Extracted by OpenROAD in the flow
  (``flow/scripts/extract_routed.tcl``), the SPEF equals the sign-off run's line for line
  after its header.
- Port budgets count from the register whose clock arrives at the mean arrival
  (constraints document). The stage's constraints are written out once the tree is built,
  with that register named, and later stages keep it. Sign-off finds the register again
  on the extracted wires. The register named at the tree arrives later there, which reads
  input hold about 9 ps better.

The stage after routing had checked register inputs at 20 ps with both causes in (one input
under 20 ps), while the same layout timed as sign-off does has 54 under 10 ps.

Fix
---

After detailed routing, the top's routing stage writes the layout as DEF, extracts it with
OpenROAD and times it in a session of its own at the fast corner, with the constraints read
again. Every register input under 10 ps of hold there, with more than 100 ps of setup in
the stage, gets one HB1 hold buffer, and the stage routes again. On the same global routes
49 inputs got one, all in input slices (22 of ``g_pipe[2]``, 25 of ``g_pipe[5]`` and 2 of
``g_pipe[1]``). Five inputs under 10 ps lack the setup margin and were left. The sign-off
run reads the worst of them at +1.7 ps.

Result
------

``top_route_24`` is the top of the release build (commit 79ebf86, 8 threads): 57,132
placed cells, 0 router violations. ``signoff run signoff/pie_top.toml --only slack`` on it::

  hold/func/FF: 0.001708 ns (at least 0), trn_rx2_tdata[15] to g_pipe[2].u_in_slice.out_data[15]$_DFFE_PP_/D
  setup/func/SS: 0.009881 ns (at least 0), trn_tx2_tready to g_pipe[6].u_out_slice.out_data[110]$_DFFE_PP_/D

============================ =============== ===============
figure                       top_route_23    top_route_24
============================ =============== ===============
sign-off hold, fast corner   -0.38 ps        +1.7 ps
sign-off setup, slow corner  +11 ps          +9.9 ps
hold buffers after routing   55              55 + 49
placed cells                 57,083          57,132
============================ =============== ===============

The flow's own final report (router's extraction) still reads +10 ps of hold and +19 ps
of setup, and was not changed. The only slack row of the pending list was taken out.
