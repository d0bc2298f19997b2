pie_pipe sign-off with the outline goal
=======================================

The limits now hold the outline of RTL freeze as a goal (``die_area_um2`` at most 9,556
um2). The partition's layout is that of ``pipe_route_5``, and the sign-off command was run
whole on it at commit 682bd3c (``signoff run signoff/pie_pipe.toml -j 4 --record``, 39
minutes, with a layout run of the top beside it). It gives SIGNOFF PASS. The lines of its
log, in the order the checks ended::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 28 s
  PASS  grid         7 of 7 items passed, 36 s
  PASS  size         2 of 2 items passed, 51 s
  PASS  structure    7 of 7 items passed, 57 s
  PASS  design       14 of 14 items passed, 85 s
  PASS  equiv        6 of 6 items passed, 159 s
  PASS  lvs          7 of 7 items passed, 183 s
  PASS  crossings    2 of 2 items passed, 188 s
  PASS  rtl          7 of 7 items passed, 646 s
  PASS  routing      6 of 6 items passed, 818 s
  PASS  macros       7 of 7 items passed, 1328 s
  PASS  power        3 of 3 items passed, 1339 s
  PASS  coverage     3 of 3 items passed, 1361 s
  PASS  parasitics   3 of 3 items passed, 1385 s
  PASS  electrical   13 of 13 items passed, 1385 s
  PASS  slack        36 of 36 items passed, 1386 s
  PASS  corners      11 of 11 items passed, 1386 s
  PASS  bench        15 of 15 items passed, 1494 s
  PASS  exceptions   3 of 3 items passed, 1714 s
  PASS  constrained  19 of 19 items passed, 1714 s
  PASS  clocks       10 of 10 items passed, 1714 s
  PASS  sdc          20 of 20 items passed, 1715 s
  PASS  ir           2 of 2 items passed, 1739 s
  PASS  drc          3 of 3 items passed, 2129 s
  PASS  gatesim      24 of 24 items passed, 2266 s
  PASS  mutants      2 of 2 items passed, 2327 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pie_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================== ===============
figure                     signoff_pipe_2
========================== ===============
setup slack, SS (ns)       +0.058
hold slack, FF (ns)        +0.012
clock latency, skew (ps)   253, 15
die area (um2)             9,555.1
placed cells               25,360
power, typical (mW)        21.15 (estimate: SRAM views typical-only)
IR drop                    0.17%
========================== ===============
