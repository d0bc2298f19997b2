pie_top sign-off on top_route_23
================================

The sign-off command was run whole on ``top_route_23`` at commit 6ade70e (``signoff run
signoff/pie_top.toml -j 10 --record``, 59 minutes, with the project's checks beside it at
three threads). It gives SIGNOFF FAIL with 27 checks passed. The lines of its log, in the
order the checks ended::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 58 s
  PASS  size         2 of 2 items passed, 60 s
  PASS  design       14 of 14 items passed, 63 s
  PASS  structure    7 of 7 items passed, 67 s
  PASS  grid         7 of 7 items passed, 116 s
  PASS  parasitics   3 of 3 items passed, 200 s
  PASS  electrical   13 of 13 items passed, 202 s
  FAIL  slack        40 of 42 items passed, 210 s
          fail hold/func/FF: -0.00038 ns (at least 0), trn_rx2_tdata[14] to g_pipe[2].u_in_slice.out_data[14]$_DFFE_PP_/D; 1 of 21625 endpoints miss, by 0.00038 ns in all
          fail hold/shift/FF: -0.00038 ns (at least 0), trn_rx2_tdata[14] to g_pipe[2].u_in_slice.out_data[14]$_DFFE_PP_/D; 1 of 21615 endpoints miss, by 0.00038 ns in all
  PASS  corners      11 of 11 items passed, 213 s
  PASS  crossings    7 of 7 items passed, 247 s
  PASS  equiv        6 of 6 items passed, 255 s
  PASS  bench        16 of 16 items passed, 259 s
  PASS  rtl          6 of 6 items passed, 460 s
  PASS  macros       11 of 11 items passed, 626 s
  PASS  coverage     3 of 3 items passed, 628 s
  PASS  power        4 of 4 items passed, 702 s
  PASS  gatesim      24 of 24 items passed, 770 s
  PASS  routing      6 of 6 items passed, 993 s
  PASS  lvs          7 of 7 items passed, 999 s
  PASS  ir           2 of 2 items passed, 1262 s
  PASS  exceptions   3 of 3 items passed, 2075 s
  PASS  clocks       16 of 16 items passed, 2076 s
  PASS  constrained  19 of 19 items passed, 2076 s
  PASS  sdc          21 of 21 items passed, 2081 s
  OPEN  mutants      1 of 2 items passed, 2441 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see /var/cache/pie/build/signoff/pie_top/mutants/mutants.csv [open: 25 of 30 caught (83.3%) against 26 of 30; the five survivors change no out
  PASS  drc          3 of 3 items passed, 3502 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL pie_top (not signed off): 27 passed; failed: slack; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

``slack`` fails on one endpoint at the fast corner in both modes, by 0.38 ps, on a path
that the flow reads at +14.4 ps (the cause and the next step are in the run record
``top_route_15``). The row went into the pending list after this run, which read the list
at its start, so ``record`` did not run and runs/signoff.csv still holds the top's figures
of ``signoff_top_3``. ``mutants`` is open: 25 of 30, as the pending list gives.

================================ ============== ==============
figure                           signoff_top_3  signoff_top_11
================================ ============== ==============
layout                           top_route_14   top_route_23
setup slack, SS (ns)             +0.006         +0.011
hold slack, FF (ns)              +0.005         -0.0004
clock latency, skew (ps)         580, 76        564, 51
port skew (ps)                   not read       30
placed cells                     61,608         57,083
full-load power (mW)             222.0          220.1
IR drop at full load             2.23% (VSS)    1.59% (VDD)
electrical                       2 slews fail   13 of 13
checks passed                    26             27
================================ ============== ==============

The power and IR figures rest on the SRAM values of the specification and are estimates.
